# Detailed routing and routed timing
source flow/common.tcl
source flow/reports.tcl
source flow/extract.tcl
read_libraries
read_db $build_dir/global_route.odb
set_wire_parasitics
set ::clock_tree_built 1
read_sdc $sdc_func

if {![grt::have_routes]} {
  error "global_route.odb holds no global routes"
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_arguments [list -output_drc $build_dir/detail_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments

repair_routed_antennas $route_arguments $build_dir/detail_route_antennas.rpt

# Violations left by the router
set violations 0
if {[file exists $build_dir/detail_route_drc.rpt]} {
  set file [open $build_dir/detail_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detail_route: $violations violations"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area

write_db $build_dir/detail_route.odb

# Routed timing
# Extraction runs after the database is written, because it drops the router's patches. Each
# corner is extracted on its own (flow/extract.tcl).
foreach corner $corners {
  extract_corner $corner $build_dir/detail_route_$corner.spef
  read_spef -corner $corner $build_dir/detail_route_$corner.spef
}
report_clock_arrival clk
report_clock_arrival cfg_clk
report_sram_lead clk [sram_clock_pins]
report_corner_slack "detail route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
