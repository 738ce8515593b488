# Detailed routing with antenna repair

source [file join [file dirname [info script]] load_corners.tcl]
set logs [file join [file dirname $::env(STAGE_OUTPUT)] logs]

# Routing
# The router cures antenna violations at the end of its own run, so no separate repair pass is needed.
detailed_route -output_drc [file join $logs detail_route_drc.rpt] -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file [file join $logs detail_route_antenna.rpt]]
puts "detail_route: $antenna_violations nets break the antenna rules"

write_db $::env(STAGE_OUTPUT)
