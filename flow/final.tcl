# Final database, then extracted timing at both corners

source [file join [file dirname [info script]] load_corners.tcl]
set stem [file rootname [file rootname $::env(STAGE_OUTPUT)]]

global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

# Extraction
# The database is written first because extraction drops the router's patches.
define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
read_constraints

report_corners final
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
