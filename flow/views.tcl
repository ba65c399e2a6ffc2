# Hand-off views: Liberty and SPEF of one corner a session, or the abstract, netlist and SDC
source flow/common.tcl
set views $build_dir/views
file mkdir $views
set view $::env(VIEW)

if {$view eq "abstract"} {
  read_libraries
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc_func
  write_sdc -no_timestamp $views/rse_func.sdc
  write_abstract_lef -bloat_occupied_layers $views/rse.lef
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/rse.v
  exit
}

# One corner a session
# With several corners loaded, the fast corner's model gets the slow corner's clock to output,
# which hides hold misses at the top.
set corner_suffix(typical,cells) typ_1p20V_25C
set corner_suffix(typical,sram) typ_1p20V_25C
foreach file [corner_libraries $view] {
  read_liberty $file
}
read_db $build_dir/final.odb

# Parasitics by the corner's own extraction rules
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
set rules(slow) $rules_dir/ihp-sg13g2.max.magic.rules
set rules(typical) $rules_dir/ihp-sg13g2.nom.magic.rules
set rules(fast) $rules_dir/ihp-sg13g2.min.magic.rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules($view)
write_spef $views/rse_$view.spef
read_spef $views/rse_$view.spef

# Timing model
# The SDC's driving cells are skipped here, since the model would count them into every arc from
# a port, and the source latency is taken out for the same reason.
set ::clock_tree_built 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rse_$view -cell_name rse $views/rse_$view.lib
