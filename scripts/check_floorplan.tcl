# Floorplan and scan targets on the placed block, or on the database given as DB
source flow/common.tcl
read_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}

proc covers {box x1 y1 x2 y2} {
  return [expr {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2}]
}

# Filler cells are left out, so that the figure reads the same on the filled database.
proc instance_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
check {abs($width - 2 * $height) <= 1} [format "die %.2f x %.2f um is 2:1" [um $width] [um $height]]

# The L-shaped core keeps the core's west and south margins against the notch.
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] -
  [um [expr {[$core xMax] - $notch_x + $margin_x}]] * [um [expr {[$core yMax] - $notch_y + $margin_y}]]}]
set floorplan_utilization [expr {100 * [instance_area [[$floorplan_db getChip] getBlock]] / $core_area}]
set placed_utilization [expr {100 * [instance_area $block] / $core_area}]
check {abs($floorplan_utilization - 53) <= 1} \
  [format "utilization at the floorplan %.2f%% of the L-shaped core (%.0f um2)" $floorplan_utilization $core_area]
puts [format "note  utilization of this database %.2f%%" $placed_utilization]

# Notch keep-outs
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
set rows_in_notch 0
foreach row [$block getRows] {
  incr rows_in_notch [overlaps [$row getBBox] {*}$notch]
}
check {$rows_in_notch == 0} "no row in the notch ($rows_in_notch found)"
set insts_in_notch 0
foreach inst [$block getInsts] {
  incr insts_in_notch [overlaps [$inst getBBox] {*}$notch]
}
check {$insts_in_notch == 0} "no instance in the notch ($insts_in_notch found)"
set notch_in_core [list $notch_x $notch_y [$core xMax] [$core yMax]]
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] {*}$notch_in_core]} {
    set placement_blocked 1
  }
}
check {$placement_blocked} "hard placement blockage over the notch"
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
for {set level 1} {$level <= $top_level} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers $box {*}$notch]} {
      set blocked 1
    }
  }
  check {$blocked} "routing obstruction over the notch on [$layer getName]"
}

# Macros
set star_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set star {}
set upper {}
set lower {}
set halo [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set box_halo [$inst getHalo]
  check {$box_halo ne "NULL" && [$box_halo xMin] == $halo && [$box_halo yMin] == $halo &&
         [$box_halo xMax] == $halo && [$box_halo yMax] == $halo} "[$inst getName] has a 10 um halo"
  set rows_in_halo 0
  foreach row [$block getRows] {
    incr rows_in_halo [overlaps [$row getBBox] [expr {[$box xMin] - $halo + 1}] \
      [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  }
  check {$rows_in_halo == 0} "no row inside the halo of [$inst getName]"
  if {$master eq $star_master} {
    lappend star $inst
  } elseif {$master eq $bank_master && [$inst getOrient] eq "R0"} {
    lappend upper $inst
  } elseif {$master eq $bank_master && [$inst getOrient] eq "MX"} {
    lappend lower $inst
  } else {
    check 0 "[$inst getName] ($master) in orientation [$inst getOrient]"
  }
}

check {[llength $star] == 1} "one star table at R0, pins facing south"
foreach inst $star {
  set box [$inst getBBox]
  check {[$box yMax] == [$core yMax] && [$box xMin] >= [$die xMin] && [$box xMax] <= $notch_x &&
         [$box yMin] >= $notch_y} "star table flush with the north edge in the north-west quarter"
}

check {[llength $upper] == 2 && [llength $lower] == 2} \
  "two banks at R0 (pins down) and two mirrored MX (pins up)"
if {[llength $upper] == 2 && [llength $lower] == 2} {
  set upper [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $upper]
  set lower [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $lower]
  set west [[lindex $upper 0] getBBox]
  set east [[lindex $upper 1] getBBox]
  set gap [um [expr {[$east xMin] - [$west xMax]}]]
  set gap_centre [um [expr {([$east xMin] + [$west xMax]) / 2 - $notch_x}]]
  check {$gap >= 100 && $gap <= 140 && abs($gap_centre) <= 5} \
    [format "upper banks %.2f um apart, gap centred %.2f um from the inner corner" $gap $gap_centre]
  check {[$west yMax] <= $notch_y && [$east yMax] <= $notch_y} "upper banks below the notch"
  set channel [um [expr {[$west yMin] - [[[lindex $lower 0] getBBox] yMax]}]]
  set stacked 1
  foreach top $upper bottom $lower {
    set top_box [$top getBBox]
    set bottom_box [$bottom getBBox]
    if {[$top_box xMin] != [$bottom_box xMin] || [$bottom_box yMax] >= [$top_box yMin] ||
        [um [expr {[$top_box yMin] - [$bottom_box yMax]}]] != $channel} {
      set stacked 0
    }
  }
  check {$stacked && $channel >= 100} [format "mirrored banks below the upper pair, channel %.2f um" $channel]
  set cluster_west [[lindex $lower 0] getBBox]
  set cluster_east [[lindex $lower 1] getBBox]
  set cluster_centre [um [expr {([$cluster_west xMin] + [$cluster_east xMax]) / 2 - $notch_x}]]
  check {abs($cluster_centre) <= 5} [format "bank cluster centred %.2f um from the inner corner" $cluster_centre]
  set cluster_edge [expr {[$east xMax] + $halo}]
} else {
  set cluster_edge $notch_x
}

# Ports by name
# Pins on the notch edges may stand back from the edge by up to half a micron.
set edge_tolerance [expr {$dbu / 2}]
set misplaced {}
set supply_pins 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        incr supply_pins
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend misplaced $name
        }
      }
    }
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set west_edge [expr {[$box xMin] == [$die xMin]}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch -glob $name {
        pix_* { set ok [expr {$west_edge && $centre_y >= $notch_y}] }
        clk - rst_n - cfg_clk - cfg_rst_n { set ok $west_edge }
        cfg_* - scan_* - test_mode { set ok [expr {$west_edge && $centre_y < $notch_y}] }
        tile_* {
          set ok [expr {abs([$box xMax] - $notch_x) <= $edge_tolerance && [$box yMin] >= $notch_y &&
                        $centre_y <= $notch_y + $height / 4}]
        }
        rec_* {
          set ok [expr {abs([$box yMax] - $notch_y) <= $edge_tolerance && [$box xMin] >= $cluster_edge}]
        }
        default { set ok 0 }
      }
      if {!$ok} {
        lappend misplaced $name
      }
    }
  }
}
check {[llength $misplaced] == 0} "every port on its edge ([llength $misplaced] misplaced: [lrange $misplaced 0 9])"
check {$supply_pins > 0} "supply pins on TopMetal1 ($supply_pins shapes)"

# Routing layers
set top_name [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_name [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]
check {[$block getMaxRoutingLayer] <= $top_level && [$block getMaxLayerForClock] <= $top_level} \
  "signal routing up to $top_name, clock up to $clock_name"
set above {}
foreach range [list $signal_layers $clock_layers] {
  set layer [$tech findLayer [lindex [split $range -] end]]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
    lappend above $range
  }
}
check {[llength $above] == 0} "flow settings route signals on $signal_layers and clocks on $clock_layers"

# Nothing on TopMetal2
set top_metal2 [$tech findLayer TopMetal2]
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL" && ([$via getTopLayer] eq $top_metal2)} {
          incr shapes
        }
      } elseif {[$box getTechLayer] eq $top_metal2} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] eq $top_metal2} {
        incr shapes
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $top_metal2} {
        incr shapes
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $top_metal2} {
    incr shapes
  }
}
check {$shapes == 0} "nothing drawn on TopMetal2 ($shapes shapes)"

# Scan flip-flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain [$inst getName]
  }
}
check {[llength $plain] == 0 && $scan > 0} "every flip-flop is a scan flip-flop ($scan scan, [llength $plain] plain)"

if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
