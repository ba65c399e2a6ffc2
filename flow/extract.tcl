# Extraction of the routed database
#
# The kit's pattern rules for OpenRCX are nominal. The database is extracted once a session, and
# each corner's SPEF is that extraction with its capacitance unit scaled in the header: by 1.12 at
# the slow corner, 0.88 at the fast one and 1.0 at the typical one, with resistance as extracted.
# These are the factors of sign-off's own parasitics. Until run 05 the flow scaled resistance and
# capacitance by 1.11 and 0.89 with adjust_rc for each corner in turn in one session; measured
# against sign-off's SPEF, its fast corner came out at 0.80 of the nominal capacitance instead of
# 0.88, which read hold optimistically there. The kit's other rule files, *.magic.rules, carry about
# four times the coupling capacitance at minimum spacing (0.51 against 0.12 fF/um on Metal2),
# which made the routed slow corner read -11.9 ns in run 03.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_unit(slow) 1.12
set capacitance_unit(typical) 1.0
set capacitance_unit(fast) 0.88

# Writes the SPEF of one corner from the session's extraction, extracting the loaded database
# first if this session has not.
proc extract_corner {corner spef} {
  if {![info exists ::nominal_spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    set ::nominal_spef $::build_dir/nominal.spef
    write_spef $::nominal_spef
  }
  set in [open $::nominal_spef]
  set out [open $spef w]
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
      puts $out "*C_UNIT $::capacitance_unit($corner) PF"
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
    error "extract: no '*C_UNIT 1 PF' line in the header of $::nominal_spef"
  }
  fcopy $in $out
  close $in
  close $out
}

# Antennas on the routed block
# Diodes placed here need another routing pass, so the loop is short.
proc repair_routed_antennas {route_arguments report} {
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas sg13g2_antennanp -iterations 1
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $report
}
