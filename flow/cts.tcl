# Clock tree, early SRAM branch and timing repair
source flow/common.tcl
source flow/reports.tcl
read_libraries
read_db $build_dir/place.odb
set_wire_parasitics
read_sdc $sdc_func
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# They leave the tree builder's net before it runs and get a branch of their own from the port,
# timed to lead the registers.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_pins [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict lappend sram_pins $inst $iterm
  }
}
dict for {inst iterms} $sram_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
}
puts "cts: [dict size $sram_pins] SRAMs taken off the register tree"
write_register_branches $block $build_dir/register_branches.txt

# Register tree
# The tree is built here from the placed registers rather than by the stock builder. Every register
# lies the same number of stages below its clock's root: a leaf of at most 8 registers, a level of
# at most 8 leaves, then a gate buffer behind either the register group's clock gate or, for
# ungated registers, a small buffer in the gate's place. Above that the gates are grouped by place
# into taps and the taps into a top level, with the same number of repeaters on every edge of a
# level, and a trunk from the port to the root.
set buffer_masters {}
foreach size {2 4 8 16} {
  lappend buffer_masters [list $size [[ord::get_db] findMaster sg13g2_buf_$size]]
}
set input_cap [dict create sg13g2_buf_1 2.3 sg13g2_buf_2 2.6 sg13g2_buf_4 3.7 sg13g2_buf_8 8.6 \
  sg13g2_buf_16 17.0 sg13g2_slgcp_1 5.0]
set register_cap 3.0
set wire_cap 0.145
set drive_cap 12.0
set clone_spread 700.0
set region_size 512
set repeater_step 700.0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc item_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[dict exists $::input_cap [$master getName]]} {
    return [dict get $::input_cap [$master getName]]
  }
  return $::register_cap
}

# Groups of at most 8 by recursive bisection
# Points are {x y item}. Each cut runs across the longer side of the group's box and splits the
# points in proportion to the groups on either side.
proc bisect {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set split [expr {max(1, int(round(double([llength $points]) * $first / $count)))}]
  return [concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $first] \
    [bisect [lrange $sorted $split end] [expr {$count - $first}]]]
}

proc clusters {points} {
  return [bisect $points [expr {int(ceil([llength $points] / 8.0))}]]
}

# Leaves that never span a bank row
# Within the bank cluster's width, registers north of the upper banks, between the upper banks, in
# the channel and between the lower banks are grouped apart, since a leaf wire between them runs
# round a bank. In run 23 one leaf of the loader held seven registers north of the upper banks and
# one in the channel, 321 um from its buffer: that register arrived 0.07 ns after any other and
# its clock pin slewed 152 ps at typical.
proc bank_zone {x y} {
  lassign $::bank_span west east lower_top upper_bottom upper_top
  if {$x < $west || $x > $east} {
    return outside
  }
  if {$y >= $upper_top} {
    return north
  }
  if {$y >= $upper_bottom} {
    return upper
  }
  if {$y >= $lower_top} {
    return channel
  }
  return lower
}
proc leaf_groups {points} {
  set zones [dict create]
  foreach point $points {
    dict lappend zones [bank_zone [lindex $point 0] [lindex $point 1]] $point
  }
  set groups {}
  dict for {zone members} $zones {
    lappend groups {*}[clusters $members]
  }
  return $groups
}

# Groups of at most 8 that also fit within the spread limit, for gate clones
proc regions {points limit} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $::region_size && $spread <= $limit} {
    return [list $points]
  }
  set result {}
  foreach half [bisect $points 2] {
    lappend result {*}[regions $half $limit]
  }
  return $result
}

# Centre of the smallest diamond round the points, so that the longest wire is as short as it can be
proc middle {points} {
  set us [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set vs [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
  set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
  return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0] / [llength $points]}]
    set y [expr {$y + [lindex $point 1] / [llength $points]}]
  }
  return [list $x $y]
}

# Buffer sized for its load
# The load is the pins' capacitance and a star of wire from the buffer to each load; the smallest
# buffer whose drive covers it at about 20 fF for each unit of size is taken.
proc sized_master {x y points} {
  set cap 0.0
  foreach point $points {
    lassign $point load_x load_y iterm
    set cap [expr {$cap + [item_cap $iterm] + $::wire_cap * (abs($load_x - $x) + abs($load_y - $y))}]
  }
  foreach pair $::buffer_masters {
    lassign $pair size master
    if {$cap <= $size * $::drive_cap} {
      return $master
    }
  }
  return $master
}

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x * $::dbu)}] [expr {int($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# A net named as its driver reads back from SPEF as a pin of that cell and loses its wire, so
# the tree's nets take a suffix of their own
proc drive {inst output_name points} {
  set net [odb::dbNet_create $::block ${output_name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach point $points {
    set iterm [lindex $point 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  return $net
}

# A buffer at the centre of its loads; returns its input as a point
proc add_buffer {name points {master ""} {location ""}} {
  if {$location eq ""} {
    set location [centre $points]
  }
  lassign $location x y
  if {$master eq ""} {
    set master [sized_master $x $y $points]
  } else {
    set master [[ord::get_db] findMaster $master]
  }
  set inst [odb::dbInst_create $::block $master $name]
  place_cell $inst $x $y
  drive $inst $name $points
  incr ::tree_buffers
  return [list $x $y [$inst findITerm A]]
}

# Points on an L-shaped path between two places, away from the macros where the corner allows
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
proc path_points {from to count} {
  lassign $from x0 y0
  lassign $to x1 y1
  if {[inside_macro $x1 $y0] && ![inside_macro $x0 $y1]} {
    return [waypoint_points [list $from [list $x0 $y1] $to] $count]
  }

  # A rise that would cross a bank goes up its nearer side instead, since Metal4 is blocked there
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x1 > $left && $x1 < $right && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
      set side [expr {$x1 - $left < $right - $x1 ? $left - 3 : $right + 3}]
      return [waypoint_points [list $from [list $side $y0] [list $side $y1] $to] $count]
    }
  }
  return [waypoint_points [list $from [list $x1 $y0] $to] $count]
}
proc waypoint_points {waypoints count} {
  set lengths {}
  set total 0.0
  foreach a [lrange $waypoints 0 end-1] b [lrange $waypoints 1 end] {
    set length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set travel [expr {$total * $k / ($count + 1)}]
    foreach a [lrange $waypoints 0 end-1] b [lrange $waypoints 1 end] length $lengths {
      if {$travel <= $length || $b eq [lindex $waypoints end]} {
        set fraction [expr {$length > 0 ? min(1.0, $travel / $length) : 0.0}]
        lappend points [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
          [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
        break
      }
      set travel [expr {$travel - $length}]
    }
  }
  return $points
}

# Registers of one branch: leaves, a level above them, and the gate or its stand-in
# Returns the inputs of the gates, or of the stand-ins, as points.
proc build_branch {prefix registers gate} {
  set inputs {}
  set clone 0
  foreach region [regions $registers $::clone_spread] {
    set leaves {}
    foreach group [leaf_groups $region] {
      lappend leaves [add_buffer ${prefix}_leaf_[incr ::leaf_count] $group]
    }
    set middles {}
    foreach group [clusters $leaves] {
      lappend middles [add_buffer ${prefix}_mid_[incr ::middle_count] $group]
    }
    set gate_buffer [add_buffer ${prefix}_gatebuf_[incr ::gate_buffer_count] $middles]
    lassign $gate_buffer x y
    if {$gate eq ""} {
      lappend inputs [add_buffer ${prefix}_stand_in_[incr ::stand_in_count] [list $gate_buffer] sg13g2_buf_1]
      continue
    }
    if {$clone == 0} {
      set cell $gate
      [lindex $gate_buffer 2] connect [[$gate findITerm GCLK] getNet]
    } else {
      set cell [odb::dbInst_create $::block [$gate getMaster] [$gate getName]_clone_$clone]
      foreach iterm [$gate getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $name ne "CLK" && [$iterm getNet] ne "NULL"} {
          [$cell findITerm $name] connect [$iterm getNet]
        }
      }
      drive_gate $cell [$gate getName]_clone_$clone [lindex $gate_buffer 2]
      incr ::clones
    }
    place_cell $cell $x $y
    set clock_pin [$cell findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      $clock_pin disconnect
    }
    lappend inputs [list $x $y $clock_pin]
    incr clone
  }
  return $inputs
}
proc drive_gate {cell name load} {
  set net [odb::dbNet_create $::block ${name}_clock]
  $net setSigType CLOCK
  [$cell findITerm GCLK] connect $net
  $load connect $net
}

# Root on the channel's centre line, where its longest edge is shortest
proc root_place {points west east y} {
  set best ""
  for {set x $west} {$x <= $east} {set x [expr {$x + 10}]} {
    set longest 0.0
    foreach point $points {
      set longest [expr {max($longest, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    if {$best eq "" || $longest < $best} {
      set best $longest
      set best_x $x
    }
  }
  return [list $best_x $y]
}

# Top of one clock: taps over the gates, levels up to the root, repeaters on long edges, trunk
proc build_top {prefix inputs port root_location waypoints} {
  set levels {}
  set index -1
  set nodes [lmap input $inputs {list [lindex $input 0] [lindex $input 1] [incr index]}]
  while {[llength $nodes] > 1} {
    set groups [clusters $nodes]
    set parents [lmap group $groups {middle $group}]
    if {[llength $groups] == 1 && $root_location ne ""} {
      set parents [list [root_place [lindex $groups 0] {*}$root_location]]
    }
    lappend levels [list $groups $parents]
    if {[llength $groups] == 1} {
      puts [format "cts: %s root at (%.0f, %.0f) um" $prefix {*}[lindex $parents 0]]
    }
    set index -1
    set nodes [lmap parent $parents {concat $parent [incr index]}]
  }

  set level 0
  set nodes $inputs
  foreach entry $levels {
    lassign $entry groups parents
    set longest 0.0
    foreach group $groups parent $parents {
      foreach point $group {
        set longest [expr {max($longest, abs([lindex $point 0] - [lindex $parent 0]) + abs([lindex $point 1] - [lindex $parent 1]))}]
      }
    }
    set repeaters [expr {max(0, int(ceil($longest / $::repeater_step)) - 1)}]
    puts [format "cts: %s level %d, %d buffers over %d loads, longest edge %.0f um, %d repeaters an edge" \
      $prefix $level [llength $groups] [llength [concat {*}$groups]] $longest $repeaters]
    set next {}
    set index 0
    foreach group $groups parent $parents {
      set loads {}
      foreach planned $group {
        set point [lindex $nodes [lindex $planned 2]]
        set spots [path_points $parent $point $repeaters]
        for {set k [expr {$repeaters - 1}]} {$k >= 0} {incr k -1} {
          set point [add_buffer ${prefix}_repeat_${level}_[incr ::repeater_count] [list $point] sg13g2_buf_16 [lindex $spots $k]]
        }
        lappend loads $point
      }
      lappend next [add_buffer ${prefix}_top_${level}_$index $loads sg13g2_buf_16 $parent]
      incr index
    }
    set nodes $next
    incr level
  }

  # Trunk
  set root [lindex $nodes 0]
  set point $root
  if {[llength $waypoints]} {
    set length 0.0
    set route [concat $waypoints [list [lrange $root 0 1]]]
    foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
      set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set count [expr {max(0, int(ceil($length / $::trunk_step)) - 1)}]
    set spots [concat [list [lindex $route 0]] [waypoint_points $route $count]]
    incr count
    for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
      set point [add_buffer ${prefix}_trunk_$k [list $point] sg13g2_buf_16 [lindex $spots $k]]
    }
    puts [format "cts: %s trunk of %.0f um, %d buffers ahead of the root" $prefix $length $count]
    set ::trunk_buffers $count
  }
  [lindex $point 2] connect [$port getNet]
}

# Branches of each clock
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - 12}] [expr {[um [$box yMin]] - 12}] \
      [expr {[um [$box xMax]] + 12}] [expr {[um [$box yMax]] + 12}]]
  }
}
# West and east edges of the bank cluster, the top of the lower banks, and the bottom and top of the
# upper banks, halos included
set bank_span {1e9 0.0 0.0 1e9 0.0}
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$y1 - $y0 > 200 && $y1 < 800} {
    lassign $bank_span west east lower_top upper_bottom upper_top
    if {$y0 < 100} {
      set lower_top [expr {max($lower_top, $y1)}]
    } else {
      set upper_bottom [expr {min($upper_bottom, $y0)}]
      set upper_top [expr {max($upper_top, $y1)}]
    }
    set bank_span [list [expr {min($west, $x0)}] [expr {max($east, $x1)}] $lower_top $upper_bottom $upper_top]
  }
}
puts [format "cts: bank cluster x %.1f to %.1f um, lower banks up to %.1f um, upper banks %.1f to %.1f um" {*}$bank_span]

set trunk_step 600.0
set tree_buffers 0
set clones 0
foreach name {clk cfg_clk} {
  set port [$block findBTerm $name]
  set gates {}
  set registers {}
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    if {[string match sg13g2_slgcp_* $master]} {
      lappend gates $inst
    } elseif {[[$inst getMaster] isBlock] || [string match sg13g2_buf_* $master]} {
      error "cts: unexpected load [$inst getName] ($master) on $name"
    } else {
      lappend registers [list [um $x] [um $y] $iterm]
    }
  }
  set inputs {}
  if {[llength $registers]} {
    lappend inputs {*}[build_branch ${name}_tree $registers ""]
  }
  foreach gate $gates {
    set gated {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf_|s?lgcp_)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        error "cts: unexpected load [$inst getName] below [$gate getName]"
      }
      lassign [$inst getLocation] x y
      lappend gated [list [um $x] [um $y] $iterm]
    }
    lappend inputs {*}[build_branch ${name}_tree $gated $gate]
  }
  puts "cts: $name, [llength $registers] ungated registers, [llength $gates] gates, [llength $inputs] gates and stand-ins after cloning"

  # The root of clk stands on the bank channel's centre line, since the registers' weighted centre
  # falls on a bank. The trunk runs east from the port along the port's row to the west side of the
  # cluster, down to the channel and east along it.
  if {$name eq "clk"} {
    set lower_top 0.0
    set upper_bottom 1e9
    set cluster_west 1e9
    set cluster_east 0.0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$y1 - $y0 > 200 && $y1 < 800} {
        set cluster_west [expr {min($cluster_west, $x0)}]
        set cluster_east [expr {max($cluster_east, $x1)}]
        if {$y0 < 100} {
          set lower_top [expr {max($lower_top, $y1)}]
        } else {
          set upper_bottom [expr {min($upper_bottom, $y0)}]
        }
      }
    }
    set channel_y [expr {($lower_top + $upper_bottom) / 2}]
    set root [list [expr {$cluster_west + 30}] [expr {$cluster_east - 30}] $channel_y]
    set pin_box [$port getBBox]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set west_x [expr {$cluster_west - 15}]
    set waypoints [list [list [expr {[um [$pin_box xMax]] + 20}] $pin_y] [list $west_x $pin_y] [list $west_x $channel_y]]
    build_top ${name}_tree $inputs $port $root $waypoints
  } else {
    build_top ${name}_tree $inputs $port "" {}
  }
}
puts "cts: $tree_buffers tree buffers, $clones gate clones"
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_arrival clk
report_clock_arrival cfg_clk

# Early SRAM branch
# Each SRAM gets a buffer chain off the trunk's last buffer before the root, at the west side of the
# bank cluster, first up or down to the height of its clock pins and then across to them, with a
# buffer every 600 um or less. The last buffer sits just outside the macro's pin edge and drives
# its clock pins alone.
set branch_master [[ord::get_db] findMaster sg13g2_buf_16]
set step [expr {600.0 * $dbu}]
set trunk_end [$block findInst clk_tree_trunk_[expr {$trunk_buffers - 1}]]
lassign [$trunk_end getLocation] start_x start_y
set tree_loads [lmap iterm [[[$trunk_end findITerm X] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

proc add_branch_buffer {name x y input} {
  set inst [odb::dbInst_create $::block $::branch_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

# The branch's own head beside the trunk keeps the five chains' wire off the root's net
set trunk_net [add_branch_buffer clock_sram_head $start_x $start_y [[$trunk_end findITerm X] getNet]]

set leaf_nets [dict create]
set index 0
dict for {inst iterms} $sram_pins {
  set macro_box [$inst getBBox]
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
  }
  set outside [expr {round(14 * $dbu)}]
  if {$pin_y - [$macro_box yMin] < [$macro_box yMax] - $pin_y} {
    set end_y [expr {[$macro_box yMin] - $outside}]
  } else {
    set end_y [expr {[$macro_box yMax] + $outside}]
  }
  set rise [expr {abs($end_y - $start_y)}]
  set length [expr {$rise + abs($pin_x - $start_x)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $trunk_net
  for {set k 1} {$k <= $count} {incr k} {
    set travel [expr {$length * $k / $count}]
    if {$travel <= $rise} {
      set x $start_x
      set y [expr {$start_y + ($end_y > $start_y ? $travel : -$travel)}]
    } else {
      set x [expr {$start_x + ($pin_x > $start_x ? 1 : -1) * ($travel - $rise)}]
      set y $end_y
    }
    set net [add_branch_buffer clock_sram_${index}_$k $x $y $net]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set leaf_nets $inst $net
  incr index
}
detailed_placement
estimate_parasitics -placement

proc sram_lead {inst corner} {
  set iterm [lindex [dict get $::sram_pins $inst] 0]
  set pin "[$inst getName]/[[$iterm getMTerm] getName]"
  return [expr {[mean_register_arrival clk $corner] - [pin_arrival $pin clk $corner]}]
}

# Lead of about 1.0 ns at the slow corner once routed
# A branch that arrives too late for the lead delays the whole register tree at its root, and one
# that arrives too early gets buffers in front of its SRAM. Sign-off read the lead within 0.07 ns
# of this estimate (run 14: 1.13 to 1.27 ns here, 1.20 to 1.27 ns at sign-off), while the flow's
# own extraction after routing read it 0.5 ns shorter. Each root buffer costs every register about
# 0.1 ns. On 1.3's smaller die the routed lead came out 0.04 to 0.09 ns under the estimate (run 23:
# 0.817 to 0.955 ns here, 0.777 to 0.864 ns extracted, against the 0.8 ns bound). At 140 MHz the
# bank read into W3 needs about 1.0 ns of lead (the specification's "SRAM clock lead"), so the
# estimate aims at 1.15 ns, with 1.05 ns at the least.
set lead_target 1.15e-9
set lead_tolerance 0.1e-9
for {set round 0} {$round < 20} {incr round} {
  set shortest [tcl::mathfunc::min {*}[lmap inst [dict keys $sram_pins] {sram_lead $inst slow}]]
  if {$shortest >= $lead_target - $lead_tolerance} {
    break
  }
  set pins [lmap iterm $tree_loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
    -buffer_name clock_root_delay_$round -net_name clock_root_delay
  set root_delay [[[[lindex $tree_loads 0] getNet] getFirstOutput] getInst]
  set tree_loads [list [$root_delay findITerm A]]
  estimate_parasitics -placement
}
dict for {inst net} $leaf_nets {
  for {set round 0} {$round < 20} {incr round} {
    if {[sram_lead $inst slow] <= $lead_target + $lead_tolerance} {
      break
    }
    set pins [lmap iterm [dict get $sram_pins $inst] {string cat [$inst getName]/[[$iterm getMTerm] getName]}]
    set driver [[$net getFirstOutput] getInst]
    set location [lmap value [$driver getLocation] {expr {double($value) / $dbu}}]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins -location $location \
      -buffer_name [$driver getName]_delay_$round -net_name [$driver getName]_delay
    set net [[lindex [dict get $sram_pins $inst] 0] getNet]
    estimate_parasitics -placement
  }
}
detailed_placement

# Places of the trunk, the top levels and the SRAM branch
foreach inst [$block getInsts] {
  if {[regexp {^(clk_tree_(trunk|top|repeat)|clock_(sram|root))} [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "cts: %-36s %-14s at (%.0f, %.0f) um" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
  }
}

# Constraints against the built tree
# Port budgets follow the registers' mean clock arrival once the tree exists, so the SDC is read
# again.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_arrival clk
report_clock_arrival cfg_clk
set lead_pins {}
dict for {inst iterms} $sram_pins {
  foreach iterm $iterms {
    lappend lead_pins "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
report_sram_lead clk $lead_pins
report_corner_slack "cts before repair"

# Timing repair at both corners
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -verbose

# Power recovery
# Logic with slack to spare is downsized. The warp-and-stack pipeline keeps its sizes, so that its
# ranks stay as balanced as synthesis left them, and the clock network keeps its cells, found by
# walking down from the clock ports through buffers, inverters and gates.
set kept {}
foreach inst [$block getInsts] {
  if {[string match u_warp_stack.* [$inst getName]]} {
    lappend kept $inst
  }
}
set clock_nets [lmap port {clk cfg_clk} {[$block findBTerm $port] getNet}]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets 0]
  set clock_nets [lrange $clock_nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[$inst getMaster] getName]]} {
      continue
    }
    lappend kept $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
puts "power recovery: [llength $kept] cells kept"
report_design_area
foreach inst $kept {
  $inst setDoNotTouch 1
}
repair_timing -recover_power 100 -setup_margin 0.3 -hold_margin 0.05
foreach inst $kept {
  $inst setDoNotTouch 0
}
report_design_area
report_worst_slack -max -digits 3
repair_shift_mode 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_arrival clk
report_sram_lead clk $lead_pins
report_corner_slack "cts"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Supplies of the cells added in this stage
global_connect
check_register_branches $block $build_dir/register_branches.txt
write_db $build_dir/cts.odb
