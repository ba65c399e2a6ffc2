# Register clock arrival at the slow corner by the clock gate above each register
#
# Environment: DB (database), SPEF (slow corner parasitics; placement estimates without it), OUT
# (a table of one register a line: clock pin, gate or 'root', arrival in ns, buffers above it, the
# cell that drives it, its place and its distance from that cell in um). A summary by gate is
# printed, latest last.
source flow/common.tcl
source flow/reports.tcl
foreach name {DB OUT} {
  if {![info exists ::env($name)]} {
    error "clock_groups: $name is not set"
  }
}
set corners slow
define_corners slow
foreach file [corner_libraries slow] {
  read_liberty -corner slow $file
}
read_db $::env(DB)
set_wire_parasitics
if {[info exists ::env(SPEF)]} {
  read_spef -corner slow $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers by gate
set out [open $::env(OUT) w]
set groups [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [$inst findITerm $pin_name]
  set gate root
  set depth 0
  set leaf NULL
  while {1} {
    set driver NULL
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set driver_inst [$driver getInst]
    if {$leaf eq "NULL"} {
      set leaf $driver_inst
    }
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} {
      set gate [$driver_inst getName]
      break
    }
    incr depth
    set iterm [$driver_inst findITerm A]
  }
  if {$leaf eq "NULL"} {
    error "clock_groups: $name has no driver"
  }
  lassign [$inst getLocation] x y
  lassign [$leaf getLocation] leaf_x leaf_y
  set arrival [expr {[dict get $corners slow] * 1e9}]
  dict lappend groups $gate $arrival
  puts $out [format "%s\t%s\t%.4f\t%d\t%s\t%.1f\t%.1f\t%.1f" $name $gate $arrival $depth [$leaf getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}]]
}
close $out

# Summary
set rows {}
dict for {gate times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $mean $gate [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row mean gate count low high
  puts [format "clock_groups: %-60s %5d registers, mean %.3f min %.3f max %.3f ns" $gate $count $mean $low $high]
}
report_clock_arrival clk
