# Committed IR feed points against the TopMetal1 straps built in DB
source flow/common.tcl
source scripts/chip_grid.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
set config [expr {[info exists ::env(CONFIG)] ? $::env(CONFIG) : "signoff/rse.toml"}]
set shown 10

proc fail {message} {
  puts "power sources: $message"
  puts "power sources: FAIL"
  exit 1
}

# Points in the configuration and the files it includes
if {[catch {open $config} file]} {
  fail "cannot read $config"
}
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^include = (.*)$} $line -> included]} {
    foreach path [regexp -all -inline {"[^"]+"} $included] {
      set path [string trim $path \"]
      if {[catch {open $path} file]} {
        fail "cannot read $path, included by $config"
      }
      lappend lines {*}[split [read $file] \n]
      close $file
    }
  }
}
set points [dict create]
set in_power 0
set net_name ""
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*\[} $line] && $net_name eq ""} {
    set in_power [expr {[string trim $line] eq {[power]}}]
    continue
  }
  if {!$in_power || [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  if {$net_name eq ""} {
    if {[regexp {^sources\.(\w+) = \[$} $line -> net_name]} {
      if {[dict exists $points $net_name]} {
        fail "$config line $number: a second list for $net_name"
      }
      dict set points $net_name {}
    } elseif {[string match sources* $line]} {
      fail "$config line $number cannot be parsed: $line"
    }
  } elseif {[regexp {^\s*\["(\w+)", (-?[0-9.]+), (-?[0-9.]+)\],?$} $line -> layer x y]} {
    dict lappend points $net_name [list $layer $x $y $number]
  } elseif {[string trim $line] eq "\]"} {
    set net_name ""
  } else {
    fail "$config line $number cannot be parsed: $line"
  }
}
if {$net_name ne ""} {
  fail "$config: the list of $net_name is not closed"
}
foreach supply {VDD VSS} {
  if {![dict exists $points $supply] || ![llength [dict get $points $supply]]} {
    fail "$config has no feed points for $supply"
  }
}

# Straps in the database
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
set straps [dict create]
foreach supply [dict keys $points] {
  if {[catch {supply_straps $block $supply} found]} {
    fail $found
  }
  dict set straps $supply $found
}

# A point counts on a strap anywhere within its width and length. The tolerance covers the
# three decimals that the configuration keeps.
proc strap_at {strap_list x y} {
  set tolerance 0.001
  foreach strap $strap_list {
    lassign $strap x_low x_high y_low y_high
    if {$x >= $x_low - $tolerance && $x <= $x_high + $tolerance &&
        $y >= $y_low - $tolerance && $y <= $y_high + $tolerance} {
      return $strap
    }
  }
  return ""
}

# Each point on a strap of its own net
set bad {}
set fed [dict create]
set count 0
dict for {supply list} $points {
  foreach point $list {
    incr count
    lassign $point layer x y number
    set where "$supply ($x, $y) at line $number"
    if {$layer ne "TopMetal1"} {
      lappend bad "$where: on $layer, not TopMetal1"
      continue
    }
    set strap [strap_at [dict get $straps $supply] $x $y]
    if {$strap ne ""} {
      dict set fed $supply $strap 1
      continue
    }
    set other ""
    dict for {other_supply other_straps} $straps {
      if {$other_supply ne $supply && [strap_at $other_straps $x $y] ne ""} {
        set other $other_supply
      }
    }
    if {$other ne ""} {
      lappend bad "$where: on a $other strap"
    } else {
      lappend bad "$where: on no strap"
    }
  }
}

# Each strap that the chip grid crosses fed at least once
set unfed {}
dict for {supply strap_list} $straps {
  foreach strap $strap_list {
    if {[llength [strap_crossings $strap $supply]] && ![dict exists $fed $supply $strap]} {
      lassign $strap x_low x_high y_low y_high
      lappend unfed [format "%s strap at x %.3f, y %.3f to %.3f" $supply \
        [expr {($x_low + $x_high) / 2}] $y_low $y_high]
    }
  }
}

# Report
set strap_count [tcl::mathop::+ {*}[lmap list [dict values $straps] {llength $list}]]
puts "power sources: $count points in $config, $strap_count TopMetal1 straps in $database"
if {[llength $bad]} {
  puts "power sources: [llength $bad] of $count points are not on a TopMetal1 strap of their net, first ones:"
  foreach line [lrange $bad 0 [expr {$shown - 1}]] {
    puts "  $line"
  }
}
if {[llength $unfed]} {
  puts "power sources: [llength $unfed] straps that the chip grid crosses have no point, first ones:"
  foreach line [lrange $unfed 0 [expr {$shown - 1}]] {
    puts "  $line"
  }
}
if {[llength $bad] || [llength $unfed]} {
  puts "power sources: FAIL"
  exit 1
}
puts "power sources: pass, every point on a strap of its net and every crossed strap fed"
