# Kit views, corners and wire models shared by the OpenROAD stages

set build_dir build/rse
set sdc_func constraints/rse_func.sdc
set sdc_shift constraints/rse_shift.sdc

# Core period
# The block is built and closed at the 140 MHz grade, and signed off at both 120 and 140 MHz. The
# functional constraints read the period from CORE_PERIOD.
set core_period 7.143
set ::env(CORE_PERIOD) $core_period

# Kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs [lmap master $sram_masters {string cat $kit/sg13g2_sram/lef/$master.lef}]

# Corners
# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
set corners {slow fast}
set corner_suffix(slow,cells) slow_1p08V_125C
set corner_suffix(slow,sram) slow_1p08V_125C
set corner_suffix(fast,cells) fast_1p32V_m40C
set corner_suffix(fast,sram) fast_1p32V_m55C

proc corner_libraries {corner} {
  global kit sram_masters corner_suffix
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner_suffix($corner,cells).lib]
  foreach master $sram_masters {
    lappend files $kit/sg13g2_sram/lib/${master}_$corner_suffix($corner,sram).lib
  }
  return $files
}

proc read_libraries {} {
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Cells kept out of mapping and repair
# Clock gates come only from the RTL's wrapper, and latches and tri-state drivers have no use here.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
}

# Routing layers
# TopMetal2 carries the chip grid, and TopMetal1 holds the block's supply pins.
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Wire models
# Layer figures as correlated for this kit by the OpenROAD flow scripts. Metal1 has a tiny
# positive capacitance because the correlated value came out negative.
proc set_wire_parasitics {} {
  set_layer_rc -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519e-03 -capacitance 1.69121e-04
  set_layer_rc -layer Metal3 -resistance 1.54329e-03 -capacitance 1.82832e-04
  set_layer_rc -layer Metal4 -resistance 6.31424e-04 -capacitance 1.66454e-04
  set_layer_rc -layer Metal5 -resistance 6.84051e-04 -capacitance 8.57431e-05
  set_layer_rc -via Via1 -resistance 2.0e-03
  set_layer_rc -via Via2 -resistance 2.0e-03
  set_layer_rc -via Via3 -resistance 2.0e-03
  set_layer_rc -via Via4 -resistance 2.0e-03
  set_layer_rc -via TopVia1 -resistance 0.4e-03
  set_layer_rc -via TopVia2 -resistance 0.22e-03
  set_wire_rc -signal -resistance 2.07259e-03 -capacitance 1.73072e-04
  set_wire_rc -clock -resistance 2.48603e-03 -capacitance 1.44812e-04
}

# Modes
# Sign-off holds scan_en and test_mode at 0 in the functional mode and at 1 in the shift mode, so
# neither mode times the two controls, and repair leaves a constant net alone. They switch on
# entering and leaving shift, under the 25 MHz test clocks, so their trees are built and repaired
# with the shift constraints and the two ports released as inputs of the core clock with half its
# period; the scan chains' hold is repaired in the same pass. Each constraints file sets every
# clock, port delay and exception of its mode, so reading one after the other replaces them.
proc read_mode_constraints {mode} {
  switch $mode {
    func {
      read_sdc $::sdc_func
    }
    shift {
      read_sdc $::sdc_shift
      set controls [get_ports {scan_en test_mode}]
      unset_case_analysis $controls
      source /opt/signoff/sdc.tcl
      set outside [at_mean_arrival clk]
      set half [expr {0.5 * [get_property [get_clocks clk] period]}]
      set_input_delay {*}$outside -max $half $controls
      set_input_delay {*}$outside -min 0.0 $controls
    }
    default {
      error "no mode $mode"
    }
  }
}

# Repair in the shift mode, then back to the functional constraints. Hold is repaired only once
# the clock tree exists, and the routed block's ECO repairs hold alone.
proc repair_shift_mode {hold_margin {electrical 1}} {
  read_mode_constraints shift
  if {$electrical} {
    puts "shift mode: electrical repair of the test control trees"
    repair_design -slew_margin 10 -cap_margin 10
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    puts "shift mode: hold repair"
    repair_timing -hold -hold_margin $hold_margin -verbose
    puts [format "shift mode: worst hold slack %.3f ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
  }
  read_mode_constraints func
}

# Clock branches of the registers
# Each register's clock comes from the first cell above it that is not a buffer: a clock gate, or
# the port. The tree stage moves clock pins between nets of the tree, so it records each register's
# branch before the tree is built and stops if any register ends on another branch (run 10's tree
# moved registers onto other gates' clocks, and the final netlist failed gate-level simulation).
proc clock_branch_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      regsub {_clone_[0-9]+$} [$inst getName] {} name
      return $name
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "[$inst getName] (unconnected)"
    }
  }
  return [$net getName]
}
proc register_branches {block} {
  set branches [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf_|s?lgcp_)} [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set branches [$inst getName] [clock_branch_source [$iterm getNet]]
  }
  return $branches
}
proc write_register_branches {block path} {
  set file [open $path w]
  dict for {name source} [register_branches $block] {
    puts $file [list $name $source]
  }
  close $file
}
proc check_register_branches {block path} {
  set file [open $path]
  set before [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {[catch {llength $line} count] || $count != 2} {
      close $file
      error "clock branches: unparsed line in $path: $line"
    }
    dict set before [lindex $line 0] [lindex $line 1]
  }
  close $file
  if {![dict size $before]} {
    error "clock branches: no registers in $path"
  }
  set after [register_branches $block]
  set moved {}
  dict for {name source} $before {
    if {![dict exists $after $name]} {
      lappend moved "$name (missing)"
    } elseif {[dict get $after $name] ne $source} {
      lappend moved "$name ($source -> [dict get $after $name])"
    }
  }
  if {[llength $moved]} {
    error "clock branches: [llength $moved] of [dict size $before] registers changed clock branch: [join [lrange $moved 0 9] {, }]"
  }
  puts "clock branches: [dict size $before] registers, each on the branch it had before the tree"
}
