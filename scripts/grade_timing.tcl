# Setup endpoints of a database at the core period of the flow, by unit and by warp-and-stack rank
#
# DB=build/rse/place.odb openroad ... grade_timing.tcl          wires estimated from placement
# DB=build/rse/final.odb SPEF=build/rse/views/rse_slow.spef openroad ... grade_timing.tcl
#
# PATHS=N prints the worst path of each of the N worst groups in full.

source flow/common.tcl
set corners slow
if {![info exists ::env(DB)]} {
  puts "grade timing: DB is not set"
  exit 1
}
read_libraries
read_db $::env(DB)
if {[info exists ::env(SPEF)]} {
  set ::clock_tree_built 1
  read_sdc $sdc_func
  read_spef $::env(SPEF)
  set source "$::env(DB), parasitics from $::env(SPEF), clocks propagated"
} else {
  read_sdc $sdc_func
  set_wire_parasitics
  estimate_parasitics -placement
  set source "$::env(DB), wires estimated from placement, ideal clocks"
}
set period [get_property [get_clocks clk] period]
if {abs($period - $core_period) > 0.0005} {
  puts "grade timing: clk has $period ns, not $core_period ns"
  exit 1
}

# Groups
# A warp-and-stack endpoint belongs to its rank (w<rank>_ registers), any other endpoint to its
# unit, the first level of its instance name.
proc endpoint_group {name} {
  if {[regexp {^u_warp_stack\..*\.w([0-9]+)_[^.]*$} $name -> rank]} {
    return "W[scan $rank %d]"
  }
  if {[regexp {^u_warp_stack\.} $name]} {
    return "u_warp_stack (other)"
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return "top"
}

set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
set groups [dict create]
foreach end $ends {
  set pin [get_full_name [$end pin]]
  regsub {/[^/]+$} $pin {} instance
  set group [endpoint_group $instance]
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $groups $group]} {
    dict set groups $group [dict create count 0 tns 0.0 worst $slack path $end]
  }
  dict with groups $group {
    incr count
    set tns [expr {$tns + $slack}]
  }
}

puts "grade timing: $source, clk at $period ns"
puts [format "grade timing: %d failing setup endpoints, worst %.3f ns" [llength $ends] \
  [expr {[llength $ends] ? [sta::time_sta_ui [[lindex $ends 0] slack]] : 0.0}]]
puts [format "%-24s %8s %10s %8s  %s" group endpoints "TNS (ns)" worst "worst endpoint"]
set order [lsort -real -index 1 [lmap {group info} $groups {list $group [dict get $info worst]}]]
foreach item $order {
  set group [lindex $item 0]
  set info [dict get $groups $group]
  puts [format "%-24s %8d %10.2f %8.3f  %s" $group [dict get $info count] [dict get $info tns] \
    [dict get $info worst] [get_full_name [[dict get $info path] pin]]]
}

# Worst path of each group in full
set paths [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 0}]
foreach item [lrange $order 0 [expr {$paths - 1}]] {
  set end [dict get [dict get $groups [lindex $item 0]] path]
  puts "\n=== [lindex $item 0]"
  report_checks -to [$end pin] -path_delay max -fields {cap slew fanout} -digits 3
}
