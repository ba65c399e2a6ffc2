# Clock gate slews at typical for an ECO round
#
# make check-clocks judges the slew at every clock gate's clock pin at the typical corner, which
# the ECO's sessions do not load. This session reads the database that ECO round ECO_ROUND starts
# from, with the typical views and that database's extraction at typical (its slow SPEF with the
# typical capacitance unit, as flow/extract.tcl writes each corner), and writes each clock gate's
# worst clock pin slew to build/rse/eco_gate_slews_ROUND.txt, one 'instance slew_ns' line a gate.
source flow/common.tcl
source flow/extract.tcl
set round $::env(ECO_ROUND)
set start [expr {$round == 1 ? "detail_route" : "eco"}]

set corner_suffix(typical,cells) typ_1p20V_25C
set corner_suffix(typical,sram) typ_1p20V_25C
define_corners typical
foreach file [corner_libraries typical] {
  if {![file exists $file]} {
    error "gate slews: $file does not exist"
  }
  read_liberty -corner typical $file
}
read_db $build_dir/$start.odb
set ::clock_tree_built 1
read_sdc $sdc_func

# The start's slow SPEF with the typical corner's capacitance unit
set slow_spef $build_dir/${start}_slow.spef
set typical_spef $build_dir/eco_gate_slews_$round.spef
set in [open $slow_spef]
set out [open $typical_spef w]
set replaced 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT ([0-9.]+) PF$} $line -> unit]} {
    if {$unit != $capacitance_unit(slow)} {
      close $in
      close $out
      error "gate slews: $slow_spef has a capacitance unit of $unit, not $capacitance_unit(slow)"
    }
    puts $out "*C_UNIT $capacitance_unit(typical) PF"
    set replaced 1
    break
  }
  puts $out $line
  if {[string match {\*D_NET*} $line]} {
    break
  }
}
if {!$replaced} {
  close $in
  close $out
  error "gate slews: no '*C_UNIT' line in the header of $slow_spef"
}
fcopy $in $out
close $in
close $out
read_spef -corner typical $typical_spef
file delete $typical_spef

set scene [sta::find_scene typical]
set lines {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set object [get_pins -quiet "[$inst getName]/CLK"]
  if {$object eq ""} {
    error "gate slews: no timing pin [$inst getName]/CLK"
  }
  set slew 0.0
  foreach vertex [$object vertices] {
    foreach edge {rise fall} {
      set text [$vertex slew_scenes_string $edge [list $scene] max false 6]
      if {![string is double -strict $text] || !($text < 1e30)} {
        error "gate slews: slew at [$inst getName]/CLK reads $text"
      }
      set slew [expr {max($slew, $text)}]
    }
  }
  lappend lines [format "%s %.6f" [$inst getName] $slew]
}
if {![llength $lines]} {
  error "gate slews: no clock gates in $start.odb"
}
set file [open $build_dir/eco_gate_slews_$round.txt w]
puts $file [join $lines \n]
close $file
puts "gate slews: [llength $lines] clock gates at typical written for round $round"
