# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUTPUT)
