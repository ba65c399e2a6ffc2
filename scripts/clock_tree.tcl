# Clock tree figures of the routed block against the release 1.1 targets and the 1.4 lead

# Limits for clk, in ns
# Mean register insertion delay at slow
set insertion_delay_limit 2.2
# Register skew at slow, SRAM clock pins aside
set skew_limit 0.40
# Worst rise or fall slew at a register or clock gate clock pin at typical
set slew_limit 0.130
# Latest register arrival less the arrival at the register tree's first split, at slow
set below_split_limit 1.8
# Lead of the SRAM clock pins on the registers' mean arrival at slow, derived for 140 MHz in the
# specification's "SRAM clock lead": the banks' read into W3 needs 1.0 ns, while the star table's
# read has room and keeps release 1.1's lower bound
set sram_lead_range(bank) {1.0 1.3}
set sram_lead_range(star) {0.8 1.3}

source flow/common.tcl
source flow/reports.tcl

# Corners
# The flow reads slow and fast only. We add typical between them for the slew target, and leave
# ::corners as it is, so the SRAM lead is still reported at slow and fast. The SRAM views of the
# typical corner are needed too, since the timer links every cell at every corner.
set corner_suffix(typical,cells) typ_1p20V_25C
set corner_suffix(typical,sram) typ_1p20V_25C
set check_corners {slow typical fast}
define_corners {*}$check_corners
foreach corner $check_corners {
  foreach file [corner_libraries $corner] {
    if {![file exists $file]} {
      puts "clock tree: $file does not exist"
      exit 1
    }
    read_liberty -corner $corner $file
  }
}

read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_func
foreach corner $check_corners {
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

# Figures against the limits
set failures 0
proc report_figure {text limit pass} {
  puts "clock tree: $text, limit $limit: [expr {$pass ? "PASS" : "FAIL"}]"
  if {!$pass} {
    incr ::failures
  }
}
proc report_unread {figure message} {
  puts "clock tree: $figure could not be read: $message"
  incr ::failures
}

# Register arrivals of clk
# Pins are keyed by their database names, which keep the escapes that the timer's names drop.
set register_arrivals [dict create]
set register_pins [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict set register_arrivals $name $corners
  dict set register_pins $name $pin
}
proc register_times {corner} {
  set times [dict values [dict map {pin corners} $::register_arrivals {dict get $corners $corner}]]
  if {![llength $times]} {
    error "no register arrivals of clk"
  }
  return $times
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[catch {mean [register_times slow]} slow_mean]} {
  report_unread "mean insertion delay slow" $slow_mean
} else {
  report_figure [format "mean insertion delay slow %.3f ns" [expr {$slow_mean * 1e9}]] \
    [format "%.3f ns" $insertion_delay_limit] [expr {$slow_mean * 1e9 <= $insertion_delay_limit}]
}

if {[catch {
  set times [register_times slow]
  expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
} skew]} {
  report_unread "register skew slow" $skew
} else {
  report_figure [format "register skew slow %.3f ns" [expr {$skew * 1e9}]] \
    [format "%.3f ns" $skew_limit] [expr {$skew * 1e9 <= $skew_limit}]
}

# Clock network of clk
# Walk down from the port through buffers, inverters and clock gates, keeping each pin's upstream
# pin. Any other cell that the clock enters and that drives something stops the check, because the
# split and the slew below would miss its branch.
proc clock_network {port registers} {
  set upstream [dict create]
  set gate_pins {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] $port]]
  while {[llength $queue]} {
    set queue [lassign $queue next]
    lassign $next net driver
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set upstream $pin $driver
      if {[dict exists $registers $pin] || [[$inst getMaster] isBlock]} {
        continue
      }
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs $output
        }
      }
      if {![llength $outputs]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set cell [lindex [get_lib_cells */$master] 0]
      if {[regexp {^sg13g2_s?lgcp_} $master]} {
        lappend gate_pins $pin
      } elseif {![$cell is_buffer] && ![$cell is_inverter]} {
        error "$port reaches $pin of $master, which is no buffer, inverter or clock gate"
      }
      if {[llength $outputs] != 1} {
        error "$pin: [llength $outputs] driven outputs"
      }
      set output [lindex $outputs 0]
      set output_pin "[$inst getName]/[[$output getMTerm] getName]"
      dict set upstream $output_pin $pin
      lappend queue [list [$output getNet] $output_pin]
    }
  }
  return [list $upstream $gate_pins]
}

# Rising clock arrival at any pin or port, midway between early and late
proc rise_arrival {name clock corner} {
  set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
  set times {}
  foreach edge {rise fall} {
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        if {$key eq [list $clock $corner rise]} {
          lappend times $time
        }
      }
    }
  }
  if {![llength $times]} {
    error "no rising $clock arrival at $name at $corner"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

set network_error [catch {clock_network clk $register_arrivals} network]
if {!$network_error} {
  lassign $network upstream gate_pins
  set unreached {}
  foreach pin [dict keys $register_arrivals] {
    if {![dict exists $upstream $pin]} {
      lappend unreached $pin
    }
  }
  if {[llength $unreached]} {
    set network_error 1
    set network "[llength $unreached] registers not reached from the clk port: [lrange $unreached 0 4]"
  }
}

# Clock pin slew at typical
if {$network_error} {
  report_unread "clock pin slew typical" $network
} elseif {[catch {
  set scene [sta::find_scene typical]
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  set slew_pins $register_pins
  foreach pin $gate_pins {
    dict set slew_pins $pin [sta::get_port_pin_error pin $pin]
  }
  dict for {pin object} $slew_pins {
    set slew 0.0
    foreach vertex [$object vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $scene] max false 6]
        if {![string is double -strict $text] || !($text < 1e30)} {
          error "slew at $pin reads $text"
        }
        set slew [expr {max($slew, [sta::time_ui_sta $text])}]
      }
    }
    if {$slew * 1e9 > $slew_limit} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin
    }
  }
} message]} {
  report_unread "clock pin slew typical" $message
} else {
  report_figure [format "clock pin slew typical %.1f ps at %s, %d of %d pins over (%d registers, %d clock gates)" \
    [expr {$worst_slew * 1e12}] $worst_pin $over [dict size $slew_pins] [dict size $register_pins] \
    [llength $gate_pins]] \
    [format "%.1f ps" [expr {$slew_limit * 1e3}]] [expr {$worst_slew * 1e9 <= $slew_limit}]
}

# Delay below the first split at slow
# The split is the deepest pin on every register's path from the port. The SRAM clock pins take
# their own branch off the trunk and are left out.
if {$network_error} {
  report_unread "delay below first split slow" $network
} elseif {[catch {
  set shared {}
  foreach pin [dict keys $register_arrivals] {
    set path [list $pin]
    while {[dict exists $upstream [lindex $path 0]]} {
      set path [linsert $path 0 [dict get $upstream [lindex $path 0]]]
    }
    if {![llength $shared]} {
      set shared $path
      continue
    }
    set depth 0
    while {$depth < [llength $shared] && [lindex $shared $depth] eq [lindex $path $depth]} {
      incr depth
    }
    set shared [lrange $shared 0 [expr {$depth - 1}]]
  }
  if {[lindex $shared 0] ne "clk"} {
    error "register paths do not start at the clk port"
  }
  set split [lindex $shared end]
  set split_arrival [rise_arrival $split clk slow]
  set below_split [expr {[tcl::mathfunc::max {*}[register_times slow]] - $split_arrival}]
} message]} {
  report_unread "delay below first split slow" $message
} else {
  puts [format "clock tree: first split of the register tree at %s, %d pins below the port, arrival slow %.3f ns" \
    $split [expr {[llength $shared] - 1}] [expr {$split_arrival * 1e9}]]
  report_figure [format "delay below first split slow %.3f ns" [expr {$below_split * 1e9}]] \
    [format "%.3f ns" $below_split_limit] [expr {$below_split * 1e9 <= $below_split_limit}]
}

# SRAM lead
set lead_pins(bank) [lsearch -all -inline -glob $pins {u_warp_stack.*}]
set lead_pins(star) [lsearch -all -inline -glob $pins {u_centroid.*}]
if {[llength $lead_pins(bank)] != 8 || [llength $lead_pins(star)] != 1} {
  puts "clock tree: expected 8 bank and 1 star table clock pins"
  exit 1
}
foreach corner {slow fast} {
  foreach group {bank star} {
    if {[catch {
      set register_mean [mean [register_times $corner]]
      set leads [lmap pin $lead_pins($group) {expr {$register_mean - [pin_arrival $pin clk $corner]}}]
      set lead_low [expr {[tcl::mathfunc::min {*}$leads] * 1e9}]
      set lead_high [expr {[tcl::mathfunc::max {*}$leads] * 1e9}]
    } message]} {
      report_unread "SRAM lead $group $corner" $message
      continue
    }
    set text [format "SRAM lead %s %s %.3f to %.3f ns over %d pins" $group $corner $lead_low $lead_high \
      [llength $lead_pins($group)]]
    if {$corner eq "slow"} {
      lassign $sram_lead_range($group) lead_min lead_max
      report_figure $text [format "%.3f to %.3f ns" $lead_min $lead_max] \
        [expr {$lead_low >= $lead_min && $lead_high <= $lead_max}]
    } else {
      puts "clock tree: $text, no limit"
    }
  }
}

if {$failures} {
  puts "clock tree: $failures figures fail or could not be read"
  exit 1
}
puts "clock tree: pass"
