# Scan chains stitched by location
source flow/common.tcl
read_libraries
read_db $build_dir/global_place.odb

set block [ord::get_db_block]
set core_chains 8
set port_chain 8
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock of a register, traced back through gates and buffers to its port
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set iterm [$inst findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# A register that takes a foreign signal must not end a chain, because its output would then
# leave the block as well as feed its second stage, and the crossing check refuses that. We
# treat as such every register whose data comes from a tie cell (reset synchronizers) or from a
# register of the other clock.
proc first_stage {inst clock} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  set clock_pin [$source findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    return [expr {[clock_source [$clock_pin getNet]] ne $clock}]
  }
  return 0
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan registers by clock
set registers [dict create]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    if {[string match sg13g2_df* [$master getName]] || [string match sg13g2_sdf* [$master getName]]} {
      lappend plain [$inst getName]
    }
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk cfg_clk}} {
    error "[$inst getName] is clocked from '$clock', not from clk or cfg_clk"
  }
  dict lappend registers $clock [list {*}[location $inst] $inst]
}
if {[llength $plain] > 0} {
  error "registers without scan: [lrange $plain 0 9]"
}

# Order within a band
# The band is split into an upper and a lower half. The chain runs east through the upper half
# and back west through the lower one, weaving up and down in columns, so that it starts and
# ends on the west side where the test pins are.
proc weave {points east column} {
  set columns [dict create]
  foreach point $points {
    set index [expr {int(floor([lindex $point 0] / $column))}]
    dict lappend columns $index $point
  }
  set order {}
  set upward 1
  set indices [lsort -integer [dict keys $columns]]
  if {!$east} {
    set indices [lreverse $indices]
  }
  foreach index $indices {
    set members [lsort -integer -index 1 [dict get $columns $index]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set upward [expr {!$upward}]
  }
  return $order
}

proc order_band {points column} {
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set lower [lrange $points 0 [expr {$half - 1}]]
  set upper [lrange $points $half end]
  return [concat [weave $upper 1 $column] [weave $lower 0 $column]]
}

# Chains
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(30.0 * $dbu)}]
set chains {}
set core_points [lsort -integer -index 1 [dict get $registers clk]]
set count [llength $core_points]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $count / $core_chains}]
  set last [expr {($i + 1) * $count / $core_chains - 1}]
  lappend chains [list $i clk [order_band [lrange $core_points $first $last] $column]]
}
lappend chains [list $port_chain cfg_clk [order_band [dict get $registers cfg_clk] $column]]

proc port_term {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  return $bterm
}

proc add_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set enable [[port_term scan_en] getNet]
set report {}
foreach chain $chains {
  lassign $chain index clock points
  set insts [lmap point $points {lindex $point 2}]
  if {[llength $insts] == 0} {
    error "chain $index in $clock has no registers"
  }

  # Move the last register that takes no foreign signal to the end
  for {set k [expr {[llength $insts] - 1}]} {$k >= 0} {incr k -1} {
    if {![first_stage [lindex $insts $k] $clock]} {
      break
    }
  }
  if {$k < 0} {
    error "chain $index has no register that may end it"
  }
  set insts [concat [lreplace $insts $k $k] [list [lindex $insts $k]]]

  # Input buffer at the pin
  set in_port [port_term "scan_in\[$index\]"]
  lassign [bterm_location $in_port] x y
  set buffer [add_buffer scan_in_buffer_$index $x $y]
  [$buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm X] connect $link

  set length 0
  set previous [list $x $y]
  foreach inst $insts {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $link
    set output [$inst findITerm Q]
    set link [$output getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block scan_link_[$inst getName]]
      $output connect $link
    }
    set here [location $inst]
    set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) +
      abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }

  # Output buffer at the pin, in place of the constant that the RTL drives
  set out_port [port_term "scan_out\[$index\]"]
  set old [$out_port getNet]
  $out_port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
      set old NULL
    }
  }
  if {$old ne "NULL" && [$old getName] eq "scan_out\[$index\]"} {
    $old rename scan_out_constant_$index
  }
  lassign [bterm_location $out_port] x y
  set buffer [add_buffer scan_out_buffer_$index $x $y]
  [$buffer findITerm A] connect $link
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $out_port connect $out_net
  [$buffer findITerm X] connect $out_net
  set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]

  set line [format "chain %d %s %d %s %s %.0f" $index $clock [llength $insts] \
    [[lindex $insts 0] getName] [[lindex $insts end] getName] [expr {double($length) / $dbu}]]
  puts "scan_stitch: $line"
  lappend report $line
}

# Chain list for the shift simulation
set file [open $build_dir/scan_chains.txt w]
puts $file [join $report \n]
close $file

# Supplies of the cells added in this stage
global_connect
write_db $build_dir/scan_stitch.odb
