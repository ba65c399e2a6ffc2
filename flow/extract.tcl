# Extraction of the routed database, one corner a call
#
# The kit's pattern rules for OpenRCX are nominal; the slow and fast corners scale resistance and
# both capacitances by 11% up and down, and the typical corner takes them as they are. The kit's
# other rule files, *.magic.rules, carry about four times the coupling capacitance at minimum
# spacing (0.51 against 0.12 fF/um on Metal2), which made the routed slow corner read -11.9 ns in
# run 03 and -10.3 ns in run 04, against -0.38 ns with these rules.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set rc_factor(slow) 1.11
set rc_factor(typical) 1.0
set rc_factor(fast) 0.89

# Extracts the loaded database for one corner and writes its SPEF.
proc extract_corner {corner spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  set factor $::rc_factor($corner)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $spef
}
