# Timing ECO on the routed block, one round a session
#
# ECO_ROUND=1 starts from the detailed route stage's database and parasitics, and also gives the
# ports their buffers. ECO_ROUND=2 and 3 start from the round before and its own extraction, since
# a round repairs new and changed nets on placement estimates (on run 05 that left 0.02 ns of setup
# and 0.09 ns of hold once extracted). Each round runs in a
# session of its own because extraction drops the router's patches from the loaded database.
source flow/common.tcl
source flow/reports.tcl
source flow/extract.tcl
source flow/diodes.tcl
set round $::env(ECO_ROUND)
set start [expr {$round == 1 ? "detail_route" : "eco"}]
read_libraries
read_db $build_dir/$start.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use_cells

# Incremental global routing
# The global router follows every edit of the database once it is loaded, and crashed on the
# repair's first resize (signal 11 in addDirtyNet, run 04) unless its incremental mode was started
# first. It starts from the routes stored with the database.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
if {![grt::have_routes]} {
  error "$start.odb holds no global routes"
}
global_route -start_incremental

# Parasitics
# Every net keeps the extracted parasitics of the round's start; a net that the repair changes is
# estimated from placement.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $build_dir/${start}_$corner.spef
}
report_corner_slack "eco round $round before"
set block [ord::get_db_block]

# Cells as routed
# Each round records every cell's master and place before its edits. While the new and changed
# cells are legalized, every other cell is locked, so only those move.
proc record_cells {} {
  set ::before [dict create]
  set ::statuses [dict create]
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set ::statuses [$inst getName] [$inst getPlacementStatus]
  }
}
record_cells

set port_buffers 0
if {$round == 1} {
  # Port buffers
  # Each signal port gets a buffer of its own between the pin and the logic, so that the block's
  # timing at the port does not depend on the chip's wire. A port whose net joins one cell only, a
  # buffer (any cell whose Liberty function is a buffer, delay cells included), is left as it is,
  # and the clock ports are left to the tree. Run 04 had 39 ports that met logic directly, most of
  # them register port outputs. Run 07 counted a net as buffered when any of its cells was a
  # buffer, which left two ports whose nets also fed logic (tile_ready and rec_out_ready).
  set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set port_buffers 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk cfg_clk}} {
      continue
    }
    set diodes {}
    set cells {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes $iterm
      } else {
        lappend cells $master
      }
    }
    if {[llength $cells] == 1 && [[sta::find_liberty_cell [[lindex $cells 0] getName]] is_buffer]} {
      continue
    }
    # The port moves to a net of its own with the buffer and any diode beside the pin.
    set name port_buffer_$port_buffers
    set inst [odb::dbInst_create $block $port_buffer_master $name]
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $port_net
    foreach iterm $diodes {
      $iterm disconnect
      $iterm connect $port_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$inst findITerm A] connect $port_net
      [$inst findITerm X] connect $net
    } else {
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $port_net
    }
    incr port_buffers
  }
  puts "eco: $port_buffers port buffers"
}

set sram_diodes [place_sram_diodes $block]
puts "eco: $sram_diodes SRAM diodes"

global_connect
if {$port_buffers || $sram_diodes} {
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $build_dir/${start}_$corner.spef
  }
}

# Nets named at the router's markers
proc marker_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      foreach source $sources {
        dict set nets [string map {net: ""} $source] 1
      }
    }
  }
  close $file
  return [dict keys $nets]
}

# Legalizing, and routing what changed
# A resized cell stays free to move, since it can overlap a locked neighbour once it is larger
# (run 05's first ECO left three such overlaps).
proc place_and_route_changes {} {
  global block before statuses build_dir
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }

  # Nets to route again
  # Detailed wires of every net on a new, resized or moved cell are removed, so that the router
  # connects them afresh from the incremental global routes.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

  # Guides for the nets to route again
  global_route -end_incremental

  # Detailed routing
  # A few markers can stay between a new cell and wires of nets that the ECO left alone, which the
  # router keeps as they stand (run 04: two spacing markers through 64 passes). The router therefore
  # stops after 24 passes; the nets named at each remaining marker lose their wires and are routed
  # again, twice at most.
  set route_arguments [list -output_drc $build_dir/eco_drc.rpt -verbose 1]
  detailed_route {*}$route_arguments -droute_end_iter 24
  for {set round 0} {$round < 2} {incr round} {
    set rerouted 0
    foreach name [marker_nets $build_dir/eco_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    if {$rerouted == 0} {
      break
    }
    puts "eco: $rerouted nets at the remaining markers routed again"
    detailed_route {*}$route_arguments
  }
  repair_routed_antennas $route_arguments $build_dir/eco_antennas.rpt
  set violations 0
  if {[file exists $build_dir/eco_drc.rpt]} {
    set file [open $build_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "eco: $violations router violations"
  if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
  }
}

# Clock gates with slow edges
# A tap's edge can run round a bank to a gate in the channel, and the long wire slows the edge at
# that gate: run 36 read 218 ps at slow (168.8 ps at typical) at u_loader.u_origin_gate's clock
# pin, against the 130 ps at typical of make check-clocks. Every clock gate whose clock pin slews
# more than 124 ps at typical gets a sg13g2_buf_4 beside it, which takes the long wire on its own
# input. The slews come from flow/gate_slews.tcl, which reads the round's start at the typical
# corner. No aim at slow stands for the check: u_loader.u_origin_gate read 1.29 times its typical
# slew at slow in run 36, u_solve.u_datapath_gate.u_cell_clone_4 1.43 times (161.7 against
# 113.3 ps) in run 39. The buffer adds a stage to that branch, so stand-ins, whose
# input the check does not read, are left alone: in run 37 two of them became the latest branches.
set clock_slew_aim 0.124
set slews_file $build_dir/eco_gate_slews_$round.txt
if {![file exists $slews_file]} {
  error "eco: $slews_file does not exist"
}
set gate_slews [dict create]
set file [open $slews_file]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    close $file
    error "eco: unparsed line in $slews_file: $line"
  }
  dict set gate_slews $name $slew
}
close $file
set slew_pins {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_slgcp_* $master]} {
    continue
  }
  incr gates
  if {![dict exists $gate_slews [$inst getName]]} {
    error "eco: $slews_file has no slew for [$inst getName]"
  }
  set slew [dict get $gate_slews [$inst getName]]
  if {$slew > $clock_slew_aim} {
    lappend slew_pins [list $inst CLK $slew]
  }
}
if {$gates != [dict size $gate_slews]} {
  error "eco: $slews_file holds [dict size $gate_slews] gates, the database $gates"
}
set slew_buffers 0
foreach entry $slew_pins {
  lassign $entry inst pin_name slew
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list "[$inst getName]/$pin_name"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_slew_${round}_$slew_buffers -net_name eco_slew_${round}_$slew_buffers
  puts [format "eco: %s/%s slews %.0f ps at typical, buffered" [$inst getName] $pin_name [expr {$slew * 1e3}]]
  incr slew_buffers
}

# Early clock branches
# The register skew of clk at slow must stay within 0.4 ns (make check-clocks). The tree is
# balanced on placement estimates, and the routed arrivals spread further: run 24 read 0.401 ns,
# from the centroid's small gate clones in the north-west (1.756 ns) to the solve's running sums
# (2.157 ns). With this round's extracted parasitics, every clock gate or stand-in whose earliest
# register arrives more than 0.36 ns before the latest register gets a sg13g2_buf_2 in front of its
# clock input, which delays that branch by about 0.07 ns. Registers stay on their branches.
set skew_aim 0.36e-9
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
set latest [tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {dict get $times slow}]]
set early [dict create]
dict for {pin times} $arrivals {
  if {[dict get $times slow] >= $latest - $skew_aim} {
    continue
  }
  # Up from the register through the tree's buffers to its gate, or to the stand-in of an ungated
  # branch, the gate's place among the tree's buffers
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      dict set early [$inst getName] CLK
      break
    }
    if {[string match *_stand_in_* [$inst getName]]} {
      dict set early [$inst getName] A
      break
    }
    if {![string match sg13g2_buf_* $master]} {
      error "eco: [$inst getName] ($master) drives the clock of [get_full_name $pin]"
    }
    set net [[$inst findITerm A] getNet]
  }
}
set skew_buffers 0
dict for {name pin_name} $early {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list "$name/$pin_name"] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_skew_${round}_$skew_buffers -net_name eco_skew_${round}_$skew_buffers
  incr skew_buffers
}
puts [format "eco: latest register at %.3f ns slow; %d branches arriving before %.3f ns delayed" \
  [expr {$latest * 1e9}] $skew_buffers [expr {($latest - $skew_aim) * 1e9}]]
if {$skew_buffers} {
  report_clock_arrival clk
}

set worst_setup [sta::worst_slack_cmd max]
set worst_hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations at the round's start"

# A round also runs while a slew or load lies within repair's 10% of its limit. Run 29's first
# round rerouted a bank's read data net to 64.2 fF against the pin's 64 fF, which the next round's
# count did not show and sign-off failed.
set electrical_room [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
puts [format "eco: worst slew or load %.1f%% inside its limit" [expr {100.0 * $electrical_room}]]
if {$worst_setup >= 0 && $worst_hold >= 0.05e-9 && $electrical == 0 && $electrical_room >= 0.1 &&
    $port_buffers == 0 && $sram_diodes == 0 &&
    $skew_buffers == 0} {
  puts "eco: round $round finds no violations, the routed block is kept"
  global_route -end_incremental
  if {$round == 1} {
    write_db $build_dir/eco.odb
    foreach corner $corners {
      file copy -force $build_dir/detail_route_$corner.spef $build_dir/eco_$corner.spef
    }
  }
  exit
}

# Drivers of the slew and capacitance violations that repair leaves
# repair_design leaves a few violations on routed nets (run 07: a buf_1 that drove an SRAM data pin
# round its bank, 1.18 ns against 0.60 ns at the slow corner). The driver of each is sized up to the
# largest variant of its cell up to drive 8, or given a buffer where it has no larger variant (run 08:
# an o21ai_1). An SRAM output is left to buffer_sram_outputs below: run 35's second round stopped
# here on a bank's read data pin at 80 fF, which has no variant and no cell to stand beside.
proc size_up_violators {} {
  tee -quiet -variable log {report_check_types -max_slew -max_capacitance -violators}

  # Drivers of the violating pins, each once
  set drivers [dict create]
  set driver_pins [dict create]
  foreach line [split $log \n] {
    if {![string match {*(VIOLATED)*} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name]} {
      error "eco: cannot read the violation line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts "eco: $name is a port or was not found, left to the port buffers"
      continue
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $candidate direction] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "eco: no driver on the net of $name"
    }
    dict set drivers [get_full_name $driver] $name
    dict set driver_pins [get_full_name $driver] $driver
  }

  set block [ord::get_db_block]
  set resized 0
  dict for {driver_name name} $drivers {
    regexp {^(.*)/([^/]+)$} $driver_name -> cell_name pin_name
    # The database's own instance: a name with brackets is spelt with escapes there.
    set inst [sta::sta_to_db_inst [[dict get $driver_pins $driver_name] instance]]
    if {[[$inst getMaster] isBlock]} {
      puts "eco: $driver_name is an SRAM output, left to the SRAM output buffers"
      continue
    }
    set master [[$inst getMaster] getName]
    set larger ""
    if {[regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size]} {
      foreach drive {2 4 8} {
        if {$drive > $size && [get_lib_cells -quiet */${family}_$drive] ne ""} {
          set larger ${family}_$drive
        }
      }
    }
    if {$larger ne ""} {
      puts "eco: $cell_name sized from $master to $larger for $name"
      replace_cell $cell_name $larger
      incr resized
      continue
    }

    # A cell with no larger variant drives a buffer beside it, which takes over the net
    set output [$inst findITerm $pin_name]
    set net [$output getNet]
    set index [incr ::eco_drive_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_drive_$index]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set short [odb::dbNet_create $block eco_driven_$index]
    $output disconnect
    $output connect $short
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    puts "eco: $cell_name ($master) given a buffer for $name"
    incr resized
  }
  return $resized
}
set eco_drive_buffers 0

# SRAM outputs near their load limit
# repair_design leaves a net that an SRAM output drives as it is, and run 29 left a bank's read
# data bit driving 64.2 fF of wire to a column multiplexer 290 um away, against the pin's 64 fF.
# Each SRAM output whose load lies within 10% of that limit at the slow corner gets a buffer at
# its pin, which then drives the load.
set sram_output_limit 64e-15
proc buffer_sram_outputs {} {
  set block [ord::get_db_block]
  set scene [sta::find_scene slow]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || [$net capacitance $scene max] < 0.9 * $::sram_output_limit} {
        continue
      }
      set load [$net capacitance $scene max]
      set iterm [sta::sta_to_db_pin $pin]
      set load_pins [get_pins -of_objects $net -filter "direction == input"]
      set box [$iterm getBBox]
      set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      set index [incr ::eco_sram_buffers]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $load_pins -location $location \
        -buffer_name eco_sram_$index -net_name eco_sram_net_$index
      puts [format "eco: %s drives %.1f fF, buffered" [get_full_name $pin] [expr {$load * 1e15}]]
      incr added
    }
  }
  return $added
}
set eco_sram_buffers 0

# Electrical repair first, with the flow's limits 10% inside sign-off's, then setup and hold. The
# setup margin of 0.3 ns is release 1.3's setup target: with 0.03 ns, run 23 left the register
# file's read paths at +0.096 ns by this round's reading and +0.226 ns at sign-off. The
# hold margin of 0.05 ns at the fast corner covers the difference between this round's mix of
# extracted and estimated parasitics and sign-off's extraction (run 05: the flow read +0.015 ns
# where sign-off read -0.022 ns).
repair_design -slew_margin 10 -cap_margin 10
size_up_violators
buffer_sram_outputs
# Pin swaps are left out, since a swap changes a routed net's pins without its stored global
# route.
repair_timing -setup_margin 0.3 -hold_margin 0.05 -repair_tns 100 -skip_pin_swap -verbose

# The shift pass repairs hold only here. Its repair_design stopped the second round of runs 08
# and 09 with RSZ-0074 (a stored global route reaching 2 of 3 pins of a loader net), also with
# the routes brought up to date first; the test control trees are built before routing.
repair_shift_mode 0.05 0
puts "eco: [place_sram_diodes $block] SRAM diodes after repair"
place_and_route_changes
global_connect
check_register_branches [ord::get_db_block] $build_dir/register_branches.txt
write_db $build_dir/eco.odb

# Routed timing after the round
foreach corner $corners {
  extract_corner $corner $build_dir/eco_$corner.spef
  read_spef -corner $corner $build_dir/eco_$corner.spef
}
report_clock_arrival clk
report_corner_slack "eco round $round"
