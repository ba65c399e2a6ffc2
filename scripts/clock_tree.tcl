# Clock skew and insertion delay of the routed block, and the SRAM clocks' lead, at each corner
#
# openroad -no_init -exit scripts/clock_tree.tcl
#   reads build/rse/final.odb with the extracted parasitics of build/rse/views/rse_CORNER.spef
#
# Each register's arrival is read midway between early and late. The plan puts the SRAM clock pins
# on an early branch about 1.0 ns ahead of the registers' mean arrival at the slow corner; this
# script reports that lead, the registers' insertion delay and their skew, and fails only when a
# figure cannot be read.
source flow/common.tcl
source flow/reports.tcl

read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner $corners {
  set spef $build_dir/views/rse_$corner.spef
  if {![file exists $spef]} {
    puts "clock tree: $spef does not exist"
    exit 1
  }
  read_spef -corner $corner $spef
}

set pins [sram_clock_pins]
if {[llength $pins] != 9} {
  puts "clock tree: expected 9 SRAM clock pins, found [llength $pins]"
  exit 1
}
report_clock_arrival clk
report_clock_arrival cfg_clk
report_sram_lead clk $pins
puts "clock tree: pass"
