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
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -repair_clock_nets
set_propagated_clock [all_clocks]

# Leaf buffers among their registers
# The tree builder clusters the sinks of a net only above 200 of them, so every gated branch of
# fewer registers is an H-tree whose last buffers stand on the tree's grid points and drive their
# registers from there (run 05: 1,690 registers more than 150 um from the buffer that drove them,
# up to 1,428 um, most of them in the centroid's holding slots). Each buffer that drives registers
# alone is moved to the centre of its registers, so that the long wire carries one load from the
# level above instead of eight to the clock pins.
set moved 0
set register_distance 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  set only_registers 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf_|s?lgcp_)} [$master getName]]} {
      set only_registers 0
      break
    }
    lappend sinks [$iterm getInst]
  }
  if {!$only_registers || ![llength $sinks]} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set box [$sink getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $sinks]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $sinks]}]
  }
  lassign [$inst getLocation] buffer_x buffer_y
  set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
  if {$distance < 50 * $dbu} {
    continue
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved
  set register_distance [expr {$register_distance + $distance / $dbu}]
}
puts [format "cts: %d leaf buffers moved to the centre of their registers, %.0f um on average" \
  $moved [expr {$moved ? $register_distance / $moved : 0}]]
detailed_placement

# Registers on the tree's inner nets, and far from their leaf
# A register can be left on a net of the tree that also drives buffers of the level below, so
# that its clock comes straight from an inner buffer (run 07: one loader register 330 um from its
# driver, round a bank, at 192 ps of clock-pin slew at the typical corner), or on a leaf whose
# other registers lie far away (a trial on run 09's build: a clip register 1,130 um from its leaf,
# 161 ps). Each such register is moved to the nearest leaf net of the same branch (the same gate,
# or the port) within 100 um that has fewer than 8 loads. Run 10 moved registers across branches,
# onto other gates' clocks, and the final netlist failed gate-level simulation.
set leaf_nets {}
set inner_registers {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set registers {}
  set loads 0
  set inner 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[$master isBlock] || [regexp {^sg13g2_(buf_|s?lgcp_)} [$master getName]]} {
      set inner 1
    } else {
      lappend registers $iterm
    }
  }
  if {$inner} {
    lappend inner_registers {*}$registers
    continue
  }

  # A leaf's registers far from its buffer, which stands at their centre, are moved too
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set near {}
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $dbu} {
      lappend inner_registers $iterm
    } else {
      lappend near $iterm
    }
  }
  if {[llength $near]} {
    lappend leaf_nets [list $net [$driver getInst] $loads]
  }
}
# A leaf's load count stays at its whole count until the end of the step, since a far register
# that finds no leaf stays where it is (run 11: a leaf of 8 took a ninth register this way).
proc branch_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}
set reattached 0
foreach iterm $inner_registers {
  lassign [[$iterm getInst] getLocation] x y
  set source [branch_source [$iterm getNet]]
  set best ""
  set best_distance [expr {100 * $dbu}]
  set index 0
  foreach leaf $leaf_nets {
    lassign $leaf net driver count
    if {$count < 8 && [branch_source $net] eq $source} {
      lassign [$driver getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq ""} {
    continue
  }
  lassign [lindex $leaf_nets $best] net driver count
  $iterm disconnect
  $iterm connect $net
  lset leaf_nets $best 2 [expr {$count + 1}]
  incr reattached
}
puts "cts: [llength $inner_registers] registers on inner nets of the tree or far from their leaf, $reattached moved to a leaf net"

# Registers still far from their driver
# A register that found no leaf of its branch nearby stays on a wire from its old driver (run 11: a
# clip register 1,133 um from the leaf that drove it alone, 158 ps of clock-pin slew at typical).
# Such registers get a buffer beside them on the same net, one for each group within 100 um.
set far_master [[ord::get_db] findMaster sg13g2_buf_4]
set far_buffers 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match clkload* [$inst getName]] ||
        [[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf_|s?lgcp_)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 150 * $dbu} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    lassign [[[lindex $far 0] getInst] getLocation] seed_x seed_y
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      if {[llength $group] < 8 && abs($x - $seed_x) + abs($y - $seed_y) <= 100 * $dbu} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set x 0.0
    set y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] register_x register_y
      set x [expr {$x + double($register_x) / [llength $group]}]
      set y [expr {$y + double($register_y) / [llength $group]}]
    }
    set name clkbuf_far_$far_buffers
    set buffer [odb::dbInst_create $block $far_master $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set far_net [odb::dbNet_create $block $name]
    $far_net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $far_net
    incr far_buffers
  }
}
puts "cts: $far_buffers buffers beside registers left far from their driver"

# Ungated registers against gated ones
# The tree builder treats each clock gate as a macro and pads the branch of the ungated registers
# with a chain of delay buffers to match the gated subtrees, by its own delay model. Timed, that
# chain came out 0.77 ns too long at the slow corner once routed and extracted (run 04). Buffers of
# the chain are taken out, nearest the root first, until the ungated registers' mean arrival
# meets the gated ones'.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return $driver
    }
  }
  return NULL
}
proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}
# Registers by the first cell above them in the tree that is not a buffer: a gate, or the port
set gated_of_net [dict create]
proc register_is_gated {iterm} {
  set trail {}
  set gated 0
  while {1} {
    set net [$iterm getNet]
    if {[dict exists $::gated_of_net [$net getName]]} {
      set gated [dict get $::gated_of_net [$net getName]]
      break
    }
    lappend trail [$net getName]
    set driver [clock_driver $iterm]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set gated 1
      break
    }
    set iterm [$inst findITerm A]
  }
  foreach name $trail {
    dict set ::gated_of_net $name $gated
  }
  return $gated
}
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [get_full_name $pin] [dict get $corners slow]
  }
  return $arrivals
}
set register_clock_pins {}
foreach name [dict keys [register_arrivals]] {
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "cts: no instance $inst_name"
  }
  lappend register_clock_pins [list $name [$inst findITerm $pin_name]]
}
set ungated_pins {}
set gated_pins {}
foreach pair $register_clock_pins {
  lassign $pair name iterm
  if {[register_is_gated $iterm]} {
    lappend gated_pins $name
  } else {
    lappend ungated_pins $name
  }
}
puts "cts: [llength $ungated_pins] ungated and [llength $gated_pins] gated registers"

# The chain: buffers that drive one load each, from the ungated branch's point of separation down
set chain {}
set iterm [lindex [lsearch -exact -inline -index 0 $register_clock_pins [lindex $ungated_pins 0]] 1]
set path {}
while {[set driver [clock_driver $iterm]] ne "NULL"} {
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  lappend path $inst
  set iterm [$inst findITerm A]
}
# The path runs from the register up to the root; the chain is the run of single-load buffers just
# below the highest buffer whose net also feeds a gated branch.
set separated 0
foreach inst [lreverse $path] {
  set output [[$inst findITerm X] getNet]
  if {!$separated} {
    set input [[$inst findITerm A] getNet]
    set feeds_gate 0
    foreach load [$input getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        set feeds_gate 1
      }
    }
    if {!$feeds_gate} {
      continue
    }
    set separated 1
  }
  if {[load_count $output] != 1} {
    break
  }
  lappend chain $inst
}
puts "cts: [llength $chain] single-load buffers head the ungated branch: [lmap inst $chain {$inst getName}]"

# Each timing update of the whole tree takes minutes, so the number of buffers to take out is set
# from one reading: the lateness over the chain's mean delay per buffer, rounded down. Wires
# estimated from placement read the ungated branch 0.25 ns earlier against the gated ones than the
# routed tree does with the kit's pattern rules (run 05: -0.19 ns here, +0.07 ns at sign-off), so
# the target is the ungated registers 0.25 ns early by this estimate.
set routed_offset -0.25e-9
estimate_parasitics -placement
proc group_difference {} {
  set arrivals [register_arrivals]
  foreach group {ungated gated} {
    set sum 0.0
    foreach name [set ::${group}_pins] {
      set sum [expr {$sum + [dict get $arrivals $name]}]
    }
    set mean($group) [expr {$sum / [llength [set ::${group}_pins]]}]
  }
  return [expr {$mean(ungated) - $mean(gated)}]
}
set difference [group_difference]
set chain_delay [expr {[pin_arrival "[[lindex $chain end] getName]/X" clk slow] -
  [pin_arrival "[[lindex $chain 0] getName]/A" clk slow]}]
set buffer_delay [expr {$chain_delay / [llength $chain]}]
set removed [expr {min([llength $chain], max(0, int(floor(($difference - $routed_offset) / $buffer_delay))))}]
puts [format "cts: ungated registers later than gated ones by %.3f ns (slow); the chain's buffers take %.3f ns each; %d taken out" \
  [expr {$difference * 1e9}] [expr {$buffer_delay * 1e9}] $removed]
foreach inst [lrange $chain 0 [expr {$removed - 1}]] {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
estimate_parasitics -placement
puts [format "cts: ungated registers later than gated ones by %.3f ns (slow) after the chain was shortened" \
  [expr {[group_difference] * 1e9}]]

# Gated branches against the mean
# Each gate's branch is balanced by the tree builder's own delay model, and the branches came out
# up to 0.76 ns apart at the slow corner once routed (run 05: 2.65 ns at the solve's sums, 3.41 ns
# at a holding slot). A gate whose registers arrive more than 0.1 ns before the mean of all
# registers gets buffers at its clock input for the difference, in three rounds, each sized by the
# delay that the buffers of the round before gave.
proc clock_gate_of {iterm} {
  while {[set driver [clock_driver $iterm]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return NULL
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}
set gate_pins [dict create]
foreach pair $register_clock_pins {
  lassign $pair name iterm
  set gate [clock_gate_of $iterm]
  if {$gate ne "NULL"} {
    dict lappend gate_pins [$gate getName] $name
  }
}
proc gate_means {} {
  set arrivals [register_arrivals]
  set total 0.0
  dict for {name time} $arrivals {
    set total [expr {$total + $time}]
  }
  set means [dict create all [expr {$total / [dict size $arrivals]}]]
  dict for {gate names} $::gate_pins {
    set sum 0.0
    foreach name $names {
      set sum [expr {$sum + [dict get $arrivals $name]}]
    }
    dict set means $gate [expr {$sum / [llength $names]}]
  }
  return $means
}
set gate_buffer_delay 0.1e-9
set gate_buffers [dict create]
set means [gate_means]
for {set round 0} {$round < 3} {incr round} {
  set target [dict get $means all]
  set added [dict create]
  dict for {gate names} $gate_pins {
    set early [expr {$target - [dict get $means $gate]}]
    set count [expr {int(round($early / $gate_buffer_delay))}]
    if {$early < 0.1e-9 || $count < 1} {
      continue
    }
    set location [lmap value [[$block findInst $gate] getLocation] {expr {double($value) / $dbu}}]
    for {set k 0} {$k < $count} {incr k} {
      set index [dict size $gate_buffers]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list $gate/CLK] -location $location \
        -buffer_name clock_gate_delay_$index -net_name clock_gate_delayed_$index
      dict set gate_buffers $index $gate
    }
    dict set added $gate $count
  }
  if {![dict size $added]} {
    break
  }
  estimate_parasitics -placement
  set before $means
  set means [gate_means]
  set gained 0.0
  set buffers 0
  dict for {gate count} $added {
    set gained [expr {$gained + [dict get $means $gate] - [dict get $before $gate]}]
    incr buffers $count
  }
  set gate_buffer_delay [expr {max(0.02e-9, $gained / $buffers)}]
  puts [format "cts: round %d, %d buffers ahead of %d gates, %.3f ns a buffer" $round $buffers \
    [dict size $added] [expr {$gate_buffer_delay * 1e9}]]
}
detailed_placement
estimate_parasitics -placement

# Early SRAM branch
# Each SRAM gets a buffer chain from the port, first along the west side to the height of its
# clock pins and then across to them, with a buffer every 200 um. The last buffer sits just
# outside the macro's pin edge and drives its clock pins alone.
set tree_loads [$clock_net getITerms]
set branch_master [[ord::get_db] findMaster sg13g2_buf_8]
set step [expr {200.0 * $dbu}]
set port_box [$clock_port getBBox]
set start_x [expr {[$port_box xMax] + round(30 * $dbu)}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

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
  set net $clock_net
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
# that arrives too early gets buffers in front of its SRAM. Routed and extracted, the lead came out
# 0.32 ns shorter than this estimate (run 05: 0.987 to 1.061 ns here, 0.668 to 0.718 ns after
# detailed routing), so the estimate aims at 1.3 ns.
set lead_target 1.3e-9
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
