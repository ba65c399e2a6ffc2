# Filler cells
source flow/common.tcl
read_db $build_dir/eco.odb

# Plain fillers only, because the kit's decap cells break Metal1 spacing in the GDS.
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/fill.odb
