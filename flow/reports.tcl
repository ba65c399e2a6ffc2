# Clock and slack figures shared by the stages after the tree

# Register clock arrival at each corner
# report_clock_skew folds clock gates and macros in with the registers, so we take the registers'
# own arrivals, each midway between early and late, as the sign-off check does.
proc report_clock_arrival {clock} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict for {corner time} $corners {
      dict lappend arrivals $corner $time
    }
  }
  dict for {corner times} $arrivals {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s %s: %d registers, latency mean %.3f min %.3f max %.3f ns, skew %.3f ns" \
      $clock $corner [llength $times] [expr {$mean * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}] \
      [expr {($high - $low) * 1e9}]]
  }
}

# Register clock mean arrival in seconds at one corner
proc mean_register_arrival {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners $corner]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock arrival in seconds at one pin and corner
proc pin_arrival {pin_name clock corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise] $clock $corner]
}

# SRAM clock pins against the registers
proc report_sram_lead {clock pins} {
  foreach corner $::corners {
    set mean [mean_register_arrival $clock $corner]
    foreach pin $pins {
      set arrival [pin_arrival $pin $clock $corner]
      puts [format "sram clock %s %s: arrival %.3f ns, lead %.3f ns" $pin $corner \
        [expr {$arrival * 1e9}] [expr {($mean - $arrival) * 1e9}]]
    }
  }
}

# Worst slack and negative sum at each corner
proc report_corner_slack {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
  report_tns -max
  report_tns -min
}

# SRAM clock pins by query
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[regexp {^[A-Z]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}
