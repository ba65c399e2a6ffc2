# Detailed placement
source flow/common.tcl
read_libraries
read_db $build_dir/scan_stitch.odb
set_wire_parasitics
read_sdc $sdc_func

# Electrical repair
# High-fanout nets such as the resets get their buffer trees here, so the slack below is not
# swamped by unbuffered wires, and the scan enable and test mode trees in the shift mode's pass
# (flow/common.tcl). Clock nets are left to the tree.
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_design
repair_shift_mode 0.0

# Ties at the centre of their loads
# Each tie moves onto the centroid of its load pins, and legalization puts it on the nearest free
# site.
set block [ord::get_db_block]
set ties 0
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr loads
      incr x $pin_x
      incr y $pin_y
    }
  }
  if {$loads == 0} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {$x / $loads - [$master getWidth] / 2}]
  set y [expr {$y / $loads - [$master getHeight] / 2}]
  incr moved [expr {abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  incr ties
}
puts [format "detail_place: %d ties moved to their loads' centre, %.1f um each on average" $ties \
  [expr {$ties ? double($moved) / $ties / [$block getDbUnitsPerMicron] : 0}]]

detailed_placement
optimize_mirroring

# Warp-and-stack ranks
# Placement's wires lengthen the ranks unevenly: weak drivers on long nets, within their slew and
# capacitance limits, added 2.8 ns to W1 but 1.5 ns to W3, a spread of 1.74 ns. The ranks' capture
# registers get 0.4 ns of setup uncertainty over the constraints' 0.25 ns in this step only, the
# register tree's skew bound, and the pipeline's cells are repaired to it at the 140 MHz period, so
# that every rank has positive slack once the tree is built and ends within the stage balance's
# 1.0 ns of the shortest. Registers that an SRAM feeds are
# left out: at placement the bank read has no clock lead, cannot meet the margin and would stop
# the repair. The other units' cells are held, while the buffers that placement's repair added,
# which belong to no unit, stay free. The rest of the block waits for the repair after the tree,
# which sees the real clock. The step follows legalization, which moved cells enough to cost W6
# 0.15 ns, and the cells that it resizes or adds are legalized again after it.
set rank_margin 0.4
set block [ord::get_db_block]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
set macro_fed {}
set seen {}
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[regexp {^sg13g2_(s?df|dl|slgcp|lgcp)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      dict set macro_fed $name 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}
set rank_clock_pins {}
foreach cell [all_registers -cells -edge_triggered] {
  set name [get_full_name $cell]
  if {[regexp {^u_warp_stack\..*\.w[0-9]+_[^.]*$} $name] &&
      ![dict exists $macro_fed [[sta::sta_to_db_inst $cell] getName]]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend rank_clock_pins $pin
      }
    }
  }
}
puts "detail_place: [llength $rank_clock_pins] rank registers repaired to $rank_margin ns of margin;\
  [dict size $macro_fed] registers and gates fed by SRAMs left out"
set_clock_uncertainty -setup [expr {0.25 + $rank_margin}] $rank_clock_pins
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_* $name] && ![string match u_warp_stack.* $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
estimate_parasitics -placement
report_design_area
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_gate_cloning
foreach inst $held {
  $inst setDoNotTouch 0
}
unset_clock_uncertainty -setup $rank_clock_pins
report_design_area

detailed_placement
check_placement -verbose

# Timing at placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew}

# Supplies of the cells added in this stage
global_connect
write_db $build_dir/place.odb

# Layout picture
# The viewer draws without a display on Qt's offscreen platform. It leaves out cells under about
# a pixel high, so we set the scale rather than the width.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "" false
save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place.png
