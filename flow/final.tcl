# Final database, DEF and netlist
source flow/common.tcl
read_libraries
read_db $build_dir/fill.odb

global_connect
write_db $build_dir/final.odb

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
