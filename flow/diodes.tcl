# Diodes beside the SRAM pins
#
# An SRAM input's own wire inside the macro can take about 40% of the gate's antenna limit, and
# the macro's abstract does not show it, so repair_antennas cannot count it. Every SRAM input and
# every gate that an SRAM output drives therefore gets a diode beside it, whatever its route. A pin
# that already has a diode of its own net within reach is left alone, so the ECO rounds can call
# this again after they insert buffers.
proc place_sram_diodes {block} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set added 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      error "place_sram_diodes: [$inst getName] has no halo"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }

      # Targets: the SRAM input itself, or each gate on an SRAM output's net
      set targets {}
      switch [$iterm getIoType] {
        INPUT {
          # Just outside the halo, across the macro edge that holds the pin
          set box [$iterm getBBox]
          set x [$box xCenter]
          set y [$box yCenter]
          set gaps [list \
            [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] \
            [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
          set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
          set height [$master getHeight]
          set width [$master getWidth]
          switch $side {
            0 { set y [expr {[$macro yMin] - [$halo yMin] - $height}] }
            1 { set y [expr {[$macro yMax] + [$halo yMax]}] }
            2 { set x [expr {[$macro xMin] - [$halo xMin] - $width}] }
            3 { set x [expr {[$macro xMax] + [$halo xMax]}] }
          }
          lappend targets [list $x $y]
        }
        OUTPUT {
          foreach sink [$net getITerms] {
            set sink_master [[$sink getInst] getMaster]
            if {[$sink getIoType] ne "INPUT" || [$sink_master isBlock] ||
                [$sink_master getName] eq "sg13g2_antennanp"} {
              continue
            }
            lappend targets [[$sink getInst] getLocation]
          }
        }
      }

      foreach target $targets {
        lassign $target x y
        set covered 0
        foreach other [$net getITerms] {
          if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            continue
          }
          lassign [[$other getInst] getLocation] diode_x diode_y
          if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
            set covered 1
            break
          }
        }
        if {$covered} {
          continue
        }
        set name sram_diode_[incr ::sram_diode_count]
        while {[$block findInst $name] ne "NULL"} {
          set name sram_diode_[incr ::sram_diode_count]
        }
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [expr {int($x)}] [expr {int($y)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
      }
    }
  }
  return $added
}
set sram_diode_count 0
