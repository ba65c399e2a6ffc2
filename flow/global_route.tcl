# Global routing, repair on routed estimates and antennas
source flow/common.tcl
source flow/reports.tcl
read_libraries
read_db $build_dir/cts.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Routing layers
# Metal2 holds most pin access, so it keeps the largest reserve, and the upper layers stay open
# for the long nets that cross the bank cluster.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Diodes at the input pins
# The wire that reaches an input from outside the block is not ours to see, and our abstract
# carries no antenna figures, so every input that feeds a gate gets a diode beside its pin.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $diode setLocation [$box xMin] [$box yMin]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
puts "global_route: $diodes port diodes"
source flow/diodes.tcl
puts "global_route: [place_sram_diodes $block] SRAM diodes"
detailed_placement
global_connect

# Routing
proc route_and_check {args} {
  tee -variable log [list global_route -congestion_report_file $::build_dir/global_route_congestion.rpt \
    -congestion_iterations 100 -allow_congestion -verbose {*}$args]
  set overflow 0
  foreach {line value} [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $log] {
    set overflow $value
  }
  puts "global_route: overflow $overflow"
  if {$overflow > 0} {
    write_db $::build_dir/global_route_failed.odb
    error "global routing left $overflow overflow, see $::build_dir/global_route_congestion.rpt"
  }
}
pin_access
route_and_check

estimate_parasitics -global_routing
report_clock_arrival clk
report_corner_slack "global route before repair"

# Repair on routed estimates
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Buffer removal and gate cloning stay off here: at 140 MHz a repair with them stopped the
# incremental router with an edge usage of 65535 (GRT-0228, run 29).
global_route -start_incremental
repair_timing -setup_margin 0.0 -hold_margin 0.05 -repair_tns 100 -skip_buffer_removal -skip_gate_cloning -verbose
repair_shift_mode 0.05
puts "global_route: [place_sram_diodes $block] SRAM diodes after repair"
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $build_dir/global_route_antennas.rpt

estimate_parasitics -global_routing
report_clock_arrival clk
report_clock_arrival cfg_clk
report_corner_slack "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build_dir/global_route.odb
