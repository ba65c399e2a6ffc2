# Final database, DEF and netlist
source flow/common.tcl
read_libraries
read_db $build_dir/fill.odb

global_connect

# Net names
# A net that has an instance's name (the ECO names each clock leaf's new net after its buffer)
# stops Yosys from reading the netlist and confuses the parasitics' name map, so it is renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances"

# Each port's net carries the port's name, and no other net does. The ECO moves a buffered port to
# a net of its own and leaves the port's name on the net behind the buffer; the netlist writer
# names a port's net by the port, so the two nets would merge into a loop in the netlist.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set other [$block findNet $name]
  if {$other ne "NULL"} {
    $other rename ${name}_core
  }
  $net rename $name
  incr renamed
}
puts "final: $renamed port nets given their port's name"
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
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def
