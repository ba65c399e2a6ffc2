# Largest load count of any warp-and-stack register, counted through buffers and inverters
#
# openroad -no_init -exit scripts/fanout.tcl               synthesized netlist
# DB=build/rse/place.odb openroad ... fanout.tcl           database

source flow/common.tcl
set load_limit 24
set pipeline u_warp_stack
set shown 10

# Design
set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
if {$database ne ""} {
  set corners slow
  read_libraries
  read_db $database
  set source $database
} else {
  if {[llength [info commands ord::get_db]]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }
  foreach file [corner_libraries slow] {
    read_liberty $file
  }
  read_verilog $build_dir/synth.v
  link_design rse
  set source $build_dir/synth.v
}

# Loads of a net, with each buffer or inverter replaced by the loads that it drives
proc count_loads {net} {
  set count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set lib_cell [[$pin instance] liberty_cell]
    if {$lib_cell ne "NULL" && ([$lib_cell is_buffer] || [$lib_cell is_inverter])} {
      foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        incr count [count_loads [$output net]]
      }
    } else {
      incr count
    }
  }
  return $count
}

# Registers of the pipeline
set counts {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {![string match $pipeline.* $name] || [string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    continue
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set net [$output net]
    if {$net ne "NULL"} {
      lappend counts [list [count_loads $net] [get_full_name $output]]
    }
  }
}
if {![llength $counts]} {
  puts "fanout: no registers under $pipeline in $source"
  exit 1
}

# Report
set counts [lsort -integer -decreasing -index 0 $counts]
puts "fanout: $source, [llength $counts] register outputs under $pipeline"
foreach entry [lrange $counts 0 [expr {$shown - 1}]] {
  puts [format "%6d  %s" {*}$entry]
}
set largest [lindex $counts 0 0]
set over 0
foreach entry $counts {
  if {[lindex $entry 0] > $load_limit} {
    incr over
  }
}
puts "fanout: largest $largest loads, limit $load_limit, $over outputs over it"
if {$over} {
  puts "fanout: FAIL"
  exit 1
}
puts "fanout: pass"
