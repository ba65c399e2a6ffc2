# Setup and hold summary of one mode at both corners, for the run records
source flow/common.tcl
read_libraries

set db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_db $db
set_wire_parasitics
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc [expr {$mode eq "shift" ? $sdc_shift : $sdc_func}]

# Parasitics
# A placed database is estimated from placement, a routed one from its global routes.
if {[info exists ::env(GLOBAL_ROUTED)]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

foreach corner $corners {
  set setup [sta::worst_slack_cmd max]
  puts [format "timing %s %s: setup wns %.3f tns %.2f, hold wns %.3f tns %.2f" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
