# Hand-off views: Liberty and SPEF of one corner a session, the abstract, netlists and functional SDC, or the shift SDC
source flow/common.tcl
source flow/extract.tcl
set views $build_dir/views
file mkdir $views
set view $::env(VIEW)

# The notch
# The floorplan obstructs the notch on every routing layer; their common rectangle is the notch, in
# microns.
proc notch_rectangle {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength [lsort -unique $boxes]] != 1} {
    error "views: expected one notch rectangle among the obstructions, found [llength [lsort -unique $boxes]]"
  }
  set dbu [$block getDbUnitsPerMicron]
  return [lmap value [lindex $boxes 0] {expr {double($value) / $dbu}}]
}

# The abstract's obstructions without the notch
# write_abstract_lef -bloat_occupied_layers obstructs each used layer over the whole bounding
# rectangle, notch included, which would keep the chip's own cells and wires out of the notch.
# Each obstruction rectangle is cut into the parts that lie outside the notch.
proc cut_notch_from_abstract {path notch} {
  lassign $notch nx0 ny0 nx1 ny1
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set in_obs 0
  set cut 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
      lappend out $line
      continue
    }
    # Parts of the rectangle below, above, left of and right of the notch
    set parts {}
    if {$y0 < $ny0} { lappend parts [list $x0 $y0 $x1 [expr {min($y1, $ny0)}]] }
    if {$y1 > $ny1} { lappend parts [list $x0 [expr {max($y0, $ny1)}] $x1 $y1] }
    set ya [expr {max($y0, $ny0)}]
    set yb [expr {min($y1, $ny1)}]
    if {$ya < $yb} {
      if {$x0 < $nx0} { lappend parts [list $x0 $ya [expr {min($x1, $nx0)}] $yb] }
      if {$x1 > $nx1} { lappend parts [list [expr {max($x0, $nx1)}] $ya $x1 $yb] }
    }
    if {[llength $parts] != 1 || [lindex $parts 0] ne [list $x0 $y0 $x1 $y1]} {
      incr cut
    }
    foreach part $parts {
      lassign $part a b c d
      if {$a < $c && $b < $d} {
        lappend out [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $a $b $c $d]
      }
    }
  }
  if {$cut == 0} {
    error "views: no obstruction of $path crossed the notch, so the abstract was not cut"
  }
  set file [open $path w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "views: $cut obstruction rectangles cut back from the notch"
}

if {$view eq "abstract"} {
  read_libraries
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc_func
  write_sdc -no_timestamp $views/rse_func.sdc

  # The 120 MHz constraints beside the grade's, for a chip that runs the core at 8.333 ns
  set ::env(CORE_PERIOD) 8.333
  read_sdc $sdc_func
  write_sdc -no_timestamp $views/rse_func_120.sdc
  set ::env(CORE_PERIOD) $core_period
  read_sdc $sdc_func
  write_abstract_lef -bloat_occupied_layers $views/rse.lef
  cut_notch_from_abstract $views/rse.lef [notch_rectangle]
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/rse.v
  write_verilog -include_pwr_gnd $views/rse_physical.v
  exit
}

# The shift mode's constraints, as OpenSTA writes them, in a session of their own
if {$view eq "shift"} {
  read_libraries
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $sdc_shift
  write_sdc -no_timestamp $views/rse_shift.sdc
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

# Parasitics of the corner
extract_corner $view $views/rse_$view.spef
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
