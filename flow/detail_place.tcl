# Detailed placement
source flow/common.tcl
read_libraries
read_db $build_dir/scan_stitch.odb
set_wire_parasitics
read_sdc $sdc_func

# Electrical repair
# High-fanout nets such as the resets get their buffer trees here, so the slack below is not
# swamped by unbuffered wires, and the scan enable and test mode trees in the shift mode's pass
# (flow/common.tcl). Clock nets are left to the tree.
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
repair_shift_mode 0.0

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}

# Supplies of the cells added in this stage
global_connect
write_db $build_dir/place.odb

# Layout picture
# The viewer draws without a display on Qt's offscreen platform. It leaves out cells under about
# a pixel high, so we set the scale rather than the width.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "" false
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place.png
