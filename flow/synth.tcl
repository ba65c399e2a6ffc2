# Synthesis of rse onto the slow-corner cells
yosys -import
source flow/common.tcl
file mkdir $build_dir

set top rse
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix(slow,cells).lib
set sram_libs [lmap master $sram_masters {string cat $kit/sg13g2_sram/lib/${master}_$corner_suffix(slow,sram).lib}]

# Kit cells and SRAMs as black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

# RTL in the order of the design's file list
if {[file exists design.json]} {
  package require json
  set channel [open design.json]
  set design [json::json2dict [read $channel]]
  close $channel
  set top [dict get $design top]
  set rtl_files [dict get $design files]
} else {
  set rtl_files [concat rtl/rse_pkg.sv [lsearch -all -inline -not [lsort [glob rtl/*.sv]] rtl/rse_pkg.sv]]
}
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $top

# Units
# Each module that the top instantiates stays a module of its own until mapping is done, so that
# its cells can be counted. Everything below a unit is flattened into it.
set unit_instances {}
set unit_modules {}
foreach cell [tee -q -s result.string select -list $top/c:*] {
  set instance [lindex [split $cell /] 1]
  set module [string trim [tee -q -s result.string select -list-mod $top/$instance %M]]
  if {$module ne "" && ![rtlil::has_attr -mod $module blackbox]} {
    lappend unit_instances $instance
    lappend unit_modules $module
  }
}
foreach module [lsort -unique $unit_modules] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Replicas
# Synthesis merges equal registers, so the register behind every wire with a keep attribute gets
# one too. The pipeline replicates its hold and multiplier operands that way to cap their fanout.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i

synth -top $top -flatten -noabc

# No latches
set latches [tee -q -s result.string select -list t:\$_DLATCH* t:\$_SR_* t:\$_DLATCHSR_*]
if {[llength $latches]} {
  error "synthesis inferred latches: $latches"
}

# Flip-flops keep their register names
splitnets
yosys rename -wire t:\$_*DFF*
set dont_map [concat $dont_use_cells sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 \
  sg13g2_sdfrbpq_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]
set dont_use_args [concat {*}[lmap cell $dont_map {list -dont_use $cell}]]
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping
# The warp-and-stack pipeline keeps the delay-oriented script, which maps with a delay bound and
# then sizes gates on the path, so its ranks stay as balanced as before. The centroid and solve
# units are mapped for area under a delay target of 0.66 periods (5.5 ns at 120 MHz, 4.71 ns at
# 140 MHz) and only downsized, which keeps their
# critical cones fast. Plain area mapping turned the solve unit's coefficient carry chains into
# rows of NOR3 and NAND2B gates, 1.6 ns short once placed. The register port and the reset
# synchronizers are mapped for area. No script buffers, because high fanout nets are buffered at
# placement.
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 6.0"
close $channel
set delay_modules [lsearch -all -inline -glob $unit_modules {rse_warp_stack$*}]
set bounded_modules [concat [lsearch -all -inline -glob $unit_modules {rse_centroid$*}] \
  [lsearch -all -inline -glob $unit_modules {rse_solve$*}]]
set area_modules {}
foreach module [concat $top [lsort -unique $unit_modules]] {
  if {$module ni $delay_modules && $module ni $bounded_modules} {
    lappend area_modules $module
  }
}
if {[llength $delay_modules] != 1 || [llength $bounded_modules] != 2} {
  error "expected the warp-and-stack, centroid and solve modules among the units: $unit_modules"
}
set period_ps [expr {round($core_period * 1000)}]
set bounded_ps [expr {round(0.66 * $core_period * 1000)}]
set abc_args [list -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps]
abc -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c" {*}$abc_args {*}$delay_modules
abc -script "+strash;dch;map -D $bounded_ps;topo;stime -c;dnsize -c" {*}$abc_args {*}$bounded_modules
abc -script "+strash;&get -n;&fraig -x;&put;dc2;strash;&get -n;&dch -f;&nf -R 1000;&put;topo;stime -c;dnsize -c" \
  {*}$abc_args {*}$area_modules
opt_clean -purge

# Units joined
setattr -mod -unset keep_hierarchy
flatten

# The keep attributes on wires have served their purpose once the logic is mapped. Left in place,
# every kept alias of a net would become a buffer below.
setattr -unset keep w:*
opt_clean -purge

# Logic cells are named after their unit, so that area, power and repair can be told by unit.
foreach instance $unit_instances {
  yosys rename -enumerate -pattern "$instance._%_" $top/c:\$flatten\\$instance.*
}

# Constants and feed-throughs
# Every constant pin gets a tie cell of its own first. The pins of one register bus, or of one
# port bus of an SRAM, then share ties in bit order, at most 8 on a tie under the kit's fanout
# limit, so that a tie's pins lie together. Buffers remain only where one net would join two ports.
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
select $top/t:sg13g2_tiehi $top/t:sg13g2_tielo %u %co2
write_json -selected $build_dir/ties.json
select -clear
exec python3 flow/share_ties.py $top $build_dir/ties.json $build_dir/share_ties.tcl >@ stdout
source $build_dir/share_ties.tcl
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert

# Cell count by unit
# Flattening puts each unit's instance name in front of its cells' names.
proc count_cells {args} {
  return [llength [tee -q -s result.string select -list {*}$args]]
}
set aside [list $top/t:sg13g2_buf_* $top/t:sg13g2_tiehi %u $top/t:sg13g2_tielo %u]
set report [open $build_dir/synth_cells.txt w]
puts $report [format "%-16s %8s %8s %8s" unit cells flops macros]
foreach instance [concat $unit_instances top] {
  if {$instance eq "top"} {
    set selection [list $top/c:*]
    foreach name $unit_instances {
      lappend selection $top/c:$name.* %d $top/c:\$flatten\\$name.* %d
    }
  } else {
    set selection [list $top/c:$instance.* $top/c:\$flatten\\$instance.* %u]
  }
  set cells [count_cells {*}$selection {*}$aside %d]
  set flops [count_cells {*}$selection $top/t:sg13g2_*df* %i]
  set macros [count_cells {*}$selection $top/t:RM_IHPSG13_* %i]
  puts $report [format "%-16s %8d %8d %8d" $instance $cells $flops $macros]
}
set buffers [count_cells $top/t:sg13g2_buf_*]
set ties [count_cells $top/t:sg13g2_tiehi $top/t:sg13g2_tielo %u]
set all [count_cells $top/c:*]
puts $report [format "%-16s %8d" total [expr {$all - $buffers - $ties}]]
puts $report [format "%-16s %8d" buffers $buffers]
puts $report [format "%-16s %8d" ties $ties]
close $report
tee -o $build_dir/synth_stat.txt stat -liberty $cell_lib {*}[concat {*}[lmap lib $sram_libs {list -liberty $lib}]]

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v

# Timing at synthesis
# Slow corner, functional constraints, no wires. The netlist has no buffers, so the session
# buffers high fanout nets by gain first, as placement would, and keeps that copy to itself.
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set timing_commands [join [list \
  "source flow/common.tcl" \
  {read_lef $tech_lef} \
  {read_lef $cell_lef} \
  {foreach lef $macro_lefs { read_lef $lef }} \
  {foreach file [corner_libraries slow] { read_liberty $file }} \
  "read_verilog $build_dir/synth.v" \
  "link_design $top" \
  {read_sdc $sdc_func} \
  "repair_design -pre_placement" \
  {group_path -name sram_read -from [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]} \
  "report_worst_slack -max -digits 3" \
  "report_tns -digits 3" \
  "report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3" \
  "report_checks -path_delay min -group_path_count 5 -digits 3" \
  "check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks"] \n]
exec openroad -no_init -threads $threads -exit /dev/stdin << $timing_commands > $build_dir/synth_timing.rpt 2>@1
