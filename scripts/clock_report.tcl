# Cells, wire, gates, stage delays and power of the routed clk tree
#
# openroad -no_init -threads 4 -exit scripts/clock_report.tcl
#   reads build/rse/final.odb with build/rse/views/rse_CORNER.spef at slow, fast and typical, and
#   the workload activity and report of the sign-off run in build/signoff/rse
source flow/common.tcl
source flow/reports.tcl

proc fail {message} {
  puts "clock report: $message"
  exit 1
}

# Inputs
# Power is read at the typical corner, where sign-off reads it.
lappend corners typical
set corner_suffix(typical,cells) typ_1p20V_25C
set corner_suffix(typical,sram) typ_1p20V_25C
set signoff_dir build/signoff/rse
set activity_file $signoff_dir/activity/activity.tcl
set signoff_report $signoff_dir/report.json
set inputs [list $build_dir/final.odb $activity_file $signoff_report]
foreach corner $corners {
  lappend inputs $build_dir/views/rse_$corner.spef {*}[corner_libraries $corner]
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

read_libraries
read_db $build_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $build_dir/views/rse_$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tree walk
# A cell on the tree whose output drives a net is a stage, and its level is the number of stages
# between the port and its input. A buffer or inverter with a floating output is one of the tree
# builder's dummy loads.
proc clock_output {inst} {
  set pins [$inst pin_iterator]
  set output ""
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver] && [$pin net] ne "NULL"} {
      set output $pin
    }
  }
  $pins finish
  return $output
}

proc walk_tree {port_name} {
  set port [sta::get_port_pin [get_ports $port_name]]
  set tree [dict create port $port cells {} nets {} registers {} macros {} dummies {} others {}]
  set queue [list [list [get_nets $port_name] 0 port]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level parent
    dict set tree nets $net [list $level $parent]
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_load]} {
        continue
      }
      set inst [$pin instance]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set master_name [$master getName]
      set output [clock_output $inst]
      if {[$master isBlock]} {
        dict set tree macros $pin [list $level $parent]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master_name] && [$pin port_name] eq "CLK"} {
        dict set tree cells $inst [list $level $master_name gate $pin $output $parent]
        lappend queue [list [$output net] [expr {$level + 1}] $inst]
      } elseif {[$pin port_name] eq "CLK"} {
        dict set tree registers $pin [list $level $parent]
      } elseif {$output ne ""} {
        dict set tree cells $inst [list $level $master_name buffer $pin $output $parent]
        lappend queue [list [$output net] [expr {$level + 1}] $inst]
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name]} {
        dict set tree dummies $inst [list $level $master_name $parent]
      } else {
        dict lappend tree others $master_name
      }
    }
    $pins finish
  }
  return $tree
}
set tree [walk_tree clk]
set config_tree [walk_tree cfg_clk]

# SRAM branch
# A stage is on the SRAM branch when the SRAM clock pins are all that it drives.
proc mark_up {name parent} {
  while {$parent ne "port" && ![dict exists $::marks $name $parent]} {
    dict set ::marks $name $parent 1
    set parent [lindex [dict get $::tree cells $parent] 5]
  }
}
set marks [dict create registers {} macros {}]
dict for {pin item} [dict get $tree registers] {
  mark_up registers [lindex $item 1]
}
dict for {pin item} [dict get $tree macros] {
  mark_up macros [lindex $item 1]
}
proc branch_of {inst} {
  if {$inst ne "port" && [dict exists $::marks macros $inst] && ![dict exists $::marks registers $inst]} {
    return sram
  }
  return registers
}
if {[dict size [dict get $tree macros]] != 9} {
  fail "expected 9 SRAM clock pins on the clk tree, found [dict size [dict get $tree macros]]"
}

# Routed wire length
# Each net's length is the sum of its routed segments, decoded from the database's wire; vias add
# nothing. A net that drives no pin has no wire.
proc wire_length {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire eq "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
    return 0.0
  }
  if {$wire eq "NULL"} {
    fail "no routed wire on [get_full_name $net]"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      fail "virtual wire on [get_full_name $net]"
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        incr length [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return [expr {double($length) / $::dbu}]
}
set net_wire [dict create]
dict for {net item} [dict get $tree nets] {
  dict set net_wire $net [wire_length $net]
}

# Cells and wire by level
proc accumulate {name amount} {
  upvar 1 $name total
  if {![info exists total]} {
    set total 0.0
  }
  set total [expr {$total + $amount}]
}
set masters {}
dict for {inst item} [dict get $tree cells] {
  lassign $item level master kind
  set column [expr {$kind eq "gate" ? "gates" : $master}]
  incr count([branch_of $inst],$level,$column)
  if {$kind eq "buffer" && $master ni $masters} {
    lappend masters $master
  }
}
dict for {inst item} [dict get $tree dummies] {
  incr count([branch_of [lindex $item 2]],[lindex $item 0],dummies)
}
dict for {pin item} [dict get $tree registers] {
  incr count(registers,[lindex $item 0],registers)
}
dict for {pin item} [dict get $tree macros] {
  incr count(sram,[lindex $item 0],macros)
}
dict for {net item} [dict get $tree nets] {
  lassign $item level parent
  incr count([branch_of $parent],$level,nets)
  accumulate wire([branch_of $parent],$level) [dict get $net_wire $net]
}
set masters [lsort -command {apply {{a b} {
  expr {[regsub {.*_} $b {}] - [regsub {.*_} $a {}]}
}}} $masters]
set columns [list {*}$masters gates dummies registers macros nets]
foreach branch {registers sram} {
  puts "clock report: clk [expr {$branch eq "sram" ? "SRAM branch" : "register tree"}] by level, wire in um"
  puts [format "  %5s %s %10s" level [join [lmap column $columns {format %10s [regsub {^sg13g2_} $column {}]}] ""] wire]
  array unset column_total
  set wire_total 0.0
  for {set level 0} {$level < 64} {incr level} {
    if {![llength [array names count $branch,$level,*]]} {
      continue
    }
    set counts {}
    foreach column $columns {
      set value [expr {[info exists count($branch,$level,$column)] ? $count($branch,$level,$column) : 0}]
      lappend counts $value
      incr column_total($column) $value
    }
    set level_wire [expr {[info exists wire($branch,$level)] ? $wire($branch,$level) : 0.0}]
    accumulate wire_total $level_wire
    puts [format "  %5d %s %10.1f" $level [join [lmap value $counts {format %10d $value}] ""] $level_wire]
  }
  puts [format "  %5s %s %10.1f" all [join [lmap column $columns {format %10d $column_total($column)}] ""] $wire_total]
}
set unloaded {}
dict for {inst item} [dict get $tree cells] {
  if {[llength [[sta::sta_to_db_net [[lindex $item 4] net]] getITerms]] < 2} {
    lappend unloaded "[get_full_name $inst] ([lindex $item 1], level [lindex $item 0])"
  }
}
puts "clock report: clk stages that drive nothing: [expr {[llength $unloaded] ? [join [lsort $unloaded] {, }] : {none}}]"
set others [dict get $tree others]
puts "clock report: clk other loads: [expr {[llength $others] ? [join [lsort $others] {, }] : {none}}]"
set config_wire 0.0
dict for {net item} [dict get $config_tree nets] {
  set config_wire [expr {$config_wire + [wire_length $net]}]
}
puts [format "clock report: cfg_clk tree: %d stages, %d dummy loads, %d registers, %.1f um of wire" \
  [dict size [dict get $config_tree cells]] [dict size [dict get $config_tree dummies]] \
  [dict size [dict get $config_tree registers]] $config_wire]

# Workload activity
# It is set before the constraints are read. With the clocks defined, the timer gives every pin of
# a clock network the clock's own activity, gated branches included, while sign-off reads the
# workload's activity there, as here. The activity file fills an array in the sign-off scripts'
# namespace and sets each pin from it.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
namespace eval ::so {}
source $activity_file

# The timer's power figures are kept for its current scene only, so it is set to typical here and
# put back afterwards (with three corners, each call otherwise takes seconds).
set timing_scene [sta::cmd_scene]
set scene [sta::find_scene typical]
sta::set_cmd_scene $scene

set file [open [lindex [corner_libraries typical] 0]]
set head [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage]} {
  fail "no nominal voltage in the typical cell library"
}

# Power by group
# Instance power puts the switching power of each net on its driver. Each net's switching power is
# split by its capacitance, as 1/2 C V^2 times its transition density, into the wire and the pins.
proc activity_density {pin} {
  lassign [get_property $pin activity] density duty origin
  if {$origin ne "user"} {
    fail "[get_full_name $pin] has no workload activity ($origin)"
  }
  return $density
}
proc add_power {group values} {
  foreach key {internal switching leakage} value [lrange $values 0 2] {
    accumulate ::power($group,$key) $value
  }
}
proc add_net {group net density} {
  set registers 0.0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && [$pin port_name] eq "CLK" && ![regexp {lgcp} [[[$pin instance] liberty_cell] name]]} {
      set registers [expr {$registers + [[$pin liberty_port] capacitance $::scene max]}]
    }
  }
  $pins finish
  set wire [$net wire_capacitance $::scene max]
  set cells [expr {[$net pin_capacitance $::scene max] - $registers}]
  foreach kind {wire cell register} value [list $wire $cells $registers] {
    accumulate ::power($group,${kind}_cap) $value
    accumulate ::power($group,${kind}_power) [expr {0.5 * $value * $::voltage * $::voltage * $density}]
  }
}
foreach {name walked} [list clk $tree cfg_clk $config_tree] {
  dict for {inst item} [dict get $walked cells] {
    lassign $item level master kind input output
    if {$name eq "cfg_clk"} {
      set group "cfg_clk tree"
    } elseif {[branch_of $inst] eq "sram"} {
      set group "SRAM branch"
    } else {
      set group [expr {$kind eq "gate" ? "clock gates" : "tree buffers"}]
    }
    set values [sta::instance_power $inst $scene]
    if {[llength $values] != 4} {
      fail "no power for [get_full_name $inst]"
    }
    add_power $group $values
    add_net $group [$output net] [activity_density $output]
  }
  dict for {inst item} [dict get $walked dummies] {
    add_power [expr {$name eq "cfg_clk" ? "cfg_clk tree" : "dummy loads"}] [sta::instance_power $inst $scene]
  }
  set port [dict get $walked port]
  add_net "$name port net" [get_nets $name] [activity_density $port]
}
puts [format "clock report: power at typical, %.2f V, workload activity, in mW; capacitance in pF" $voltage]
puts "  Switching power is split over the wire, the tree cells' input pins and the registers' clock pins."
puts [format "  %-16s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" group internal switch leakage total \
  wire_C cell_C reg_C wire_P cell_P reg_P]
set network 0.0
foreach group {"tree buffers" "clock gates" "dummy loads" "SRAM branch" "cfg_clk tree" "clk port net" "cfg_clk port net"} {
  if {![info exists power($group,internal)] && ![info exists power($group,wire_cap)]} {
    fail "nothing in the group $group"
  }
  set keys {internal switching leakage wire_cap cell_cap register_cap wire_power cell_power register_power}
  foreach key $keys {
    set $key [expr {[info exists power($group,$key)] ? $power($group,$key) : 0.0}]
  }
  set total [expr {$internal + $switching + $leakage}]
  if {[string match "* port net" $group]} {
    set total [expr {$wire_power + $cell_power + $register_power}]
  } else {
    set network [expr {$network + $total}]
  }
  puts [format "  %-16s %8.3f %8.3f %8.4f %8.3f %8.2f %8.2f %8.2f %8.3f %8.3f %8.3f" $group \
    {*}[lmap value [list $internal $switching $leakage $total] {expr {$value * 1e3}}] \
    {*}[lmap value [list $wire_cap $cell_cap $register_cap] {expr {$value * 1e12}}] \
    {*}[lmap value [list $wire_power $cell_power $register_power] {expr {$value * 1e3}}]]
}
set design [sta::design_power $scene]
puts [format "clock report: clock network %.2f mW of the block's %.2f mW, port nets aside" \
  [expr {$network * 1e3}] [expr {[lindex $design 3] * 1e3}]]
puts "clock report: report_power at typical; read before the clocks are defined, it counts the tree's cells as combinational"
report_power -corner typical
sta::set_cmd_scene $timing_scene

# Sign-off's own figures
set file [open $signoff_report]
set text [read $file]
close $file
foreach key {clock_power_mw power_mw} {
  if {![regexp "\"$key\": (\[0-9.eE+-\]+)" $text -> signoff($key)]} {
    fail "no $key in $signoff_report"
  }
}
puts [format "clock report: sign-off's clock power %.2f mW of %.2f mW" $signoff(clock_power_mw) $signoff(power_mw)]

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
report_clock_arrival clk
report_clock_arrival cfg_clk
report_sram_lead clk [sram_clock_pins]

# Earliest and latest registers
proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk $corner]} {
    fail "no clk arrival at [get_full_name $pin]"
  }
  return [dict get $times clk $corner]
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set ranked [lsort -real -index 1 [lmap pin [dict keys $latencies] {
  list $pin [dict get $latencies $pin slow]
}]]
proc location {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc report_stages {label pin} {
  set chain {}
  set parent [lindex [dict get $::tree registers $pin] 1]
  while {$parent ne "port"} {
    set chain [linsert $chain 0 $parent]
    set parent [lindex [dict get $::tree cells $parent] 5]
  }
  puts "clock report: $label register [get_full_name $pin], stages at slow, delays in ns"
  puts [format "  %5s %-56s %-16s %12s %8s %6s %6s %8s" level cell master location wire_um wire cell arrival]
  set previous [arrival [dict get $::tree port] slow]
  foreach inst $chain {
    lassign [dict get $::tree cells $inst] level master kind input output
    set input_time [arrival $input slow]
    set output_time [arrival $output slow]
    puts [format "  %5d %-56s %-16s %12s %8.1f %6.3f %6.3f %8.3f" $level [get_full_name $inst] $master \
      [format "(%.0f, %.0f)" {*}[location $inst]] [dict get $::net_wire [$input net]] \
      [expr {($input_time - $previous) * 1e9}] [expr {($output_time - $input_time) * 1e9}] [expr {$output_time * 1e9}]]
    set previous $output_time
  }
  set time [arrival $pin slow]
  puts [format "  %5d %-56s %-16s %12s %8.1f %6.3f %6s %8.3f" [lindex [dict get $::tree registers $pin] 0] \
    [get_full_name $pin] [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] \
    [format "(%.0f, %.0f)" {*}[location [$pin instance]]] [dict get $::net_wire [$pin net]] \
    [expr {($time - $previous) * 1e9}] - [expr {$time * 1e9}]]
}
report_stages earliest [lindex $ranked 0 0]
report_stages latest [lindex $ranked end 0]

# First split of the register tree
# Launch and capture share the clock path above it, so the delay below it is the part that the
# derate acts on.
set children [dict create]
dict for {inst item} [dict get $tree cells] {
  if {[dict exists $marks registers $inst]} {
    dict lappend children [lindex $item 5] $inst
  }
}
dict for {pin item} [dict get $tree registers] {
  dict lappend children [lindex $item 1] $pin
}
set split port
while {[llength [dict get $children $split]] == 1 && [dict exists $tree cells [dict get $children $split]]} {
  set split [dict get $children $split]
}
if {$split eq "port"} {
  set split_time [arrival [dict get $tree port] slow]
  set split_name "the port"
} else {
  set split_time [arrival [lindex [dict get $tree cells $split] 4] slow]
  set split_name "[get_full_name $split] (level [lindex [dict get $tree cells $split] 0])"
}
set mean_time [expr {[tcl::mathop::+ {*}[lmap item $ranked {lindex $item 1}]] / [llength $ranked]}]
puts [format "clock report: clk splits first at the output of %s into %d branches, at %.3f ns slow; below it, mean %.3f ns, latest %.3f ns" \
  $split_name [llength [dict get $children $split]] [expr {$split_time * 1e9}] [expr {($mean_time - $split_time) * 1e9}] \
  [expr {([lindex $ranked end 1] - $split_time) * 1e9}]]

# Buffers by name prefix
# The tree builder names its buffers clkbuf_ and its delay buffers delaybuf_, repair names its
# buffers wire and max_length, and the tree stage's own steps add clkbuf_far_, clock_gate_delay_
# and clock_sram_.
set prefixes [dict create]
dict for {inst item} [dict get $tree cells] {
  lassign $item level master kind input output
  if {$kind eq "buffer"} {
    dict lappend prefixes [regsub {[0-9].*$} [get_full_name $inst] {}] \
      [list $level [expr {[arrival $output slow] - [arrival $input slow]}]]
  }
}
puts "clock report: clk buffers by name prefix; cell delay at slow in ns"
puts [format "  %-20s %6s %8s %10s" prefix count levels mean_delay]
foreach prefix [lsort [dict keys $prefixes]] {
  set items [dict get $prefixes $prefix]
  set levels [lmap item $items {lindex $item 0}]
  set delays [lmap item $items {lindex $item 1}]
  puts [format "  %-20s %6d %8s %10.3f" $prefix [llength $items] \
    "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]" \
    [expr {[tcl::mathop::+ {*}$delays] / [llength $delays] * 1e9}]]
}

# Clock gates and their registers
# The ungated registers are listed under the port.
set groups [dict create]
dict for {pin item} [dict get $tree registers] {
  set source [lindex $item 1]
  while {$source ne "port" && [lindex [dict get $tree cells $source] 2] ne "gate"} {
    set source [lindex [dict get $tree cells $source] 5]
  }
  dict lappend groups $source $pin
}
set gate_rows {}
dict for {source pins} $groups {
  if {$source eq "port"} {
    set name "(port, ungated)"
    set level -
    set box [[$block findBTerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gate_time 0.0
  } else {
    set name [get_full_name $source]
    set level [lindex [dict get $tree cells $source] 0]
    lassign [location $source] x y
    set gate_time [arrival [lindex [dict get $tree cells $source] 3] slow]
  }
  set xs {}
  set ys {}
  set farthest 0.0
  set sum 0.0
  foreach pin $pins {
    lassign [location [$pin instance]] register_x register_y
    lappend xs $register_x
    lappend ys $register_y
    set farthest [expr {max($farthest, abs($register_x - $x) + abs($register_y - $y))}]
    if {![dict exists $latencies $pin]} {
      fail "no arrival for [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $latencies $pin slow]}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend gate_rows [list $name $level $x $y [llength $pins] $width $height $farthest \
    [expr {$gate_time * 1e9}] [expr {$sum / [llength $pins] * 1e9}]]
}
puts "clock report: clk gates and their registers; um, and ns at slow"
puts [format "  %-58s %5s %15s %9s %6s %6s %8s %8s %8s" gate level location registers width height farthest gate_clk mean]
foreach row [lsort -index 0 $gate_rows] {
  lassign $row name level x y register_count width height farthest gate_time mean
  puts [format "  %-58s %5s %15s %9d %6.0f %6.0f %8.0f %8.3f %8.3f" $name $level [format "(%.0f, %.0f)" $x $y] \
    $register_count $width $height $farthest $gate_time $mean]
}

# Ungated register nearest its branch's mean
set ungated [lmap pin [dict get $groups port] {list $pin [dict get $latencies $pin slow]}]
set ungated_mean [expr {[tcl::mathop::+ {*}[lmap item $ungated {lindex $item 1}]] / [llength $ungated]}]
set nearest [lindex [lsort -real -index 0 [lmap item $ungated {
  list [expr {abs([lindex $item 1] - $ungated_mean)}] [lindex $item 0]
}]] 0 1]
report_stages "ungated (nearest the ungated mean)" $nearest
puts "clock report: done"
