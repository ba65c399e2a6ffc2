# Hold slack of the worst endpoints at the fast corner, for comparing two extractions
#
# Environment: DB, SPEF, OUT (one endpoint a line: pin and hold slack in ns), COUNT (endpoints,
# default 300). Both modes' functional constraints are read as sign-off reads them.
source flow/common.tcl
foreach name {DB SPEF OUT} {
  if {![info exists ::env($name)]} {
    error "hold_endpoints: $name is not set"
  }
}
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 300}]
set corners fast
define_corners fast
foreach file [corner_libraries fast] {
  read_liberty -corner fast $file
}
read_db $::env(DB)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc_func

set out [open $::env(OUT) w]
set written 0
foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  puts $out [format "%s\t%.4f" [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
  incr written
}
close $out
if {$written == 0} {
  error "hold_endpoints: no hold paths found"
}
puts "hold_endpoints: $written endpoints written to $::env(OUT)"
