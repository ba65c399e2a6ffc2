# Diodes and ties beside the SRAM pins
#
# The SRAM abstracts do not carry the macros' own wire, which counts against each input's gate once
# the GDS is read with the macro inside, so check_antennas sees only part of such a net. Every SRAM
# input and every gate that an SRAM output drives therefore gets diffusion beside it, whatever its
# route. A constant SRAM input gets a tie cell of its own beside the pin, since synthesis shares one
# tie among up to 8 pins of a bus and a diode beside each of those would crowd the tie's net. Any
# other pin gets a diode. A pin that already has a diode or tie of its own net within reach is left
# alone, so the ECO rounds can call this again after they insert buffers.

# Lower-left corner for a cell just outside the halo, across the macro edge that holds the pin
proc beside_sram_pin {inst iterm master} {
  set macro [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    error "place_sram_diodes: [$inst getName] has no halo"
  }
  set box [$iterm getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set gaps [list \
    [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] \
    [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
  switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set y [expr {[$macro yMin] - [$halo yMin] - [$master getHeight]}] }
    1 { set y [expr {[$macro yMax] + [$halo yMax]}] }
    2 { set x [expr {[$macro xMin] - [$halo xMin] - [$master getWidth]}] }
    3 { set x [expr {[$macro xMax] + [$halo xMax]}] }
  }
  return [list $x $y]
}

proc is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# A diode on the net, or the tie that drives it, within reach of the point
proc has_diffusion_near {net x y reach} {
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {[[$other_inst getMaster] getName] ne "sg13g2_antennanp" &&
        !([is_tie $other_inst] && [$other isOutputSignal])} {
      continue
    }
    lassign [$other_inst getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc place_sram_diodes {block} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {20 * $dbu}]
  set shared_reach [expr {$reach / 2}]
  set diodes 0
  set ties 0
  set removed 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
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
          lappend targets [beside_sram_pin $inst $iterm $diode_master]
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
        if {[has_diffusion_near $net $x $y $reach]} {
          continue
        }

        # A constant input moves to a tie of its own, with the pins of its net within half the
        # reach, so that legalizing the tie still leaves it within reach of them
        set driver [$net getFirstOutput]
        if {[$iterm getIoType] eq "INPUT" && $driver ne "NULL" && [is_tie [$driver getInst]]} {
          set old_tie [$driver getInst]
          set tie_master [$old_tie getMaster]
          # The net takes a name of its own: a SPEF reader takes a node of a net that is named like
          # an instance for a pin of that instance
          set name sram_tie_[incr ::sram_tie_count]
          while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            set name sram_tie_[incr ::sram_tie_count]
          }
          set tie [odb::dbInst_create $block $tie_master $name]
          lassign [beside_sram_pin $inst $iterm $tie_master] tie_x tie_y
          $tie setLocation [expr {int($tie_x)}] [expr {int($tie_y)}]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block ${name}_net]
          foreach output [$tie getITerms] {
            if {[$output isOutputSignal]} {
              $output connect $tie_net
            }
          }
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst || [$other getIoType] ne "INPUT"} {
              continue
            }
            lassign [beside_sram_pin $inst $other $diode_master] other_x other_y
            if {abs($other_x - $x) + abs($other_y - $y) <= $shared_reach} {
              $other disconnect
              $other connect $tie_net
            }
          }
          incr ties

          # The shared tie goes once it has nothing left to drive
          if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $old_tie
            odb::dbNet_destroy $net
            incr removed
          }
          break
        }

        set name sram_diode_[incr ::sram_diode_count]
        while {[$block findInst $name] ne "NULL"} {
          set name sram_diode_[incr ::sram_diode_count]
        }
        set diode [odb::dbInst_create $block $diode_master $name]
        $diode setLocation [expr {int($x)}] [expr {int($y)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr diodes
      }
    }
  }
  puts "sram diodes: $diodes diodes, $ties ties of their own, $removed shared ties removed"
  return [expr {$diodes + $ties}]
}
set sram_diode_count 0
set sram_tie_count 0
