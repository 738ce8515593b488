# Port buffers, design repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

# Repair
# scan_en already has its own tree, and buffer_ports passes over it because of the case analysis.
buffer_ports
estimate_parasitics -placement
repair_design

# Legalisation
detailed_placement
improve_placement
check_placement -verbose

# Timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_db $::env(STAGE_OUTPUT)
