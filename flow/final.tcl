# Final database, DEF and netlist
source flow/common.tcl
read_libraries
read_db $build_dir/fill.odb

global_connect
write_db $build_dir/final.odb

# Picture of the routed block, supply nets hidden
# The viewer draws without a display on Qt's offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "" false
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/final.png

# Netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/final.v

# The notch's routing obstructions leave the DEF, since the GDS would carry them as shapes.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def
