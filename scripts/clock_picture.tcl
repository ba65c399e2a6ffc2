# Geometry of the clk and cfg_clk trees for scripts/clock_picture.py
#
# DB=build/rse/final.odb OUT=build/rse/clock_tree.txt openroad -no_init -exit scripts/clock_picture.tcl

source flow/common.tcl

proc fail {message} {
  puts "clock picture: $message"
  exit 1
}

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

proc center_um {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc name_of {driver} {
  return [expr {$driver eq "port" ? "port" : [$driver getName]}]
}

# Walk one tree from its port, breadth first, and write its cells, edges and sinks. A cell's
# level counts the buffers and gates between the port and its input, so the first buffer is at
# level 0. Stages above SRAM clock pins and above no register are marked as the SRAM branch (S),
# the others as the register tree (R).
proc write_tree {tree} {
  global block out
  set port [$block findBTerm $tree]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no connected port $tree"
  }
  lassign [center_um [$port getBBox]] port_x port_y
  puts $out "PORT $tree $port_x $port_y"

  set queue [list [list [$port getNet] 0 port $port_x $port_y]]
  set cells {}
  set parent [dict create]
  set edges {}
  set registers {}
  set sram_pins {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level driver driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lassign [center_um [$iterm getBBox]] x y
        lappend sram_pins [list $level $driver $x $y]
        lappend edges [list $level $driver $driver_x $driver_y $x $y]
        continue
      }
      lassign [center_um [$inst getBBox]] x y
      set output NULL
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {[regexp {^sg13g2_s?lgcp_} [$master getName]] && $pin eq "CLK"} {
        set kind gate
      } elseif {$pin eq "CLK"} {
        lappend registers [list $level $driver $x $y]
        lappend edges [list $level $driver $driver_x $driver_y $x $y]
        continue
      } elseif {$output ne "NULL"} {
        set kind buffer
      } else {
        continue
      }
      lappend cells [list $inst $kind $level [$master getName] $x $y]
      dict set parent $inst $driver
      lappend edges [list $level $driver $driver_x $driver_y $x $y]
      lappend queue [list $output [expr {$level + 1}] $inst $x $y]
    }
  }

  # Branches
  set register_tree [dict create port 1]
  foreach item $registers {
    set driver [lindex $item 1]
    while {![dict exists $register_tree $driver]} {
      dict set register_tree $driver 1
      set driver [dict get $parent $driver]
    }
  }
  foreach cell $cells {
    lassign $cell inst kind level master x y
    set branch [expr {[dict exists $register_tree $inst] ? "R" : "S"}]
    puts $out "CELL $tree $kind $level $branch $x $y $master [$inst getName] [name_of [dict get $parent $inst]]"
  }
  foreach edge $edges {
    lassign $edge level driver x0 y0 x1 y1
    set branch [expr {[dict exists $register_tree $driver] ? "R" : "S"}]
    puts $out "EDGE $tree $level $branch $x0 $y0 $x1 $y1 [name_of $driver]"
  }
  foreach item $registers {
    lassign $item level driver x y
    puts $out "REG $tree $level $x $y [name_of $driver]"
  }
  foreach item $sram_pins {
    lassign $item level driver x y
    puts $out "SRAM $tree $level $x $y [name_of $driver]"
  }
  puts "clock picture: $tree has [llength $cells] cells, [llength $registers] register pins and [llength $sram_pins] SRAM pins"
}

# Database
set database [expr {[info exists ::env(DB)] && $::env(DB) ne "" ? $::env(DB) : "$build_dir/final.odb"}]
set output_file [expr {[info exists ::env(OUT)] && $::env(OUT) ne "" ? $::env(OUT) : "$build_dir/clock_tree.txt"}]
if {![file readable $database]} {
  fail "cannot read $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $output_file w]

# Outline, rows and SRAMs
puts $out "DIE [box_um [$block getDieArea]]"
foreach row [$block getRows] {
  puts $out "ROW [box_um [$row getBBox]]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "MACRO [box_um [$inst getBBox]]"
  }
}

# Trees
write_tree clk
write_tree cfg_clk
close $out
puts "clock picture: wrote $output_file"
