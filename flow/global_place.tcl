# Global placement
source flow/common.tcl
read_libraries
read_db $build_dir/pdn.odb
set_wire_parasitics

# Constraints
# A constraint that matches nothing only warns in read_sdc, so we catch the warning and stop.
tee -quiet -variable sdc_log [list read_sdc $sdc_func]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_log]
if {$unmatched > 0} {
  puts $sdc_log
  error "$unmatched constraints in $sdc_func match nothing"
}

# Scan inputs stay open until the chains are stitched, and each counts as an unconstrained
# endpoint. We count them from the database and hold the rest of the design to none. Any other
# open input stops the flow.
set block [ord::get_db_block]
set open_scan_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" || [$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      incr open_scan_pins
    } else {
      error "[$inst getName]/[[$iterm getMTerm] getName] is an open input"
    }
  }
}
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -no_clock}
set endpoints 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_log -> endpoints
set unconstrained [expr {$endpoints - $open_scan_pins}]
puts "global_place: $open_scan_pins open scan pins, $unconstrained other unconstrained endpoints"
if {$unconstrained > 0 || [regexp {unclocked} $setup_log]} {
  check_setup -unconstrained_endpoints -no_clock -verbose
  error "unconstrained endpoints or unclocked registers"
}

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Macros and supplies
# Every macro must lie inside the core, apart from the other macros, and every supply pin of every
# instance must sit on a supply net before the cells move.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Placement
set_dont_use $dont_use_cells
global_placement -routability_driven -timing_driven -density 0.60

# Supplies of the cells added in this stage
global_connect
write_db $build_dir/global_place.odb
