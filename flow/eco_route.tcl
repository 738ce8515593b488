# Detailed routing of the ECO's nets, antenna repair and fill
# The router keeps the start's wires and routes the nets that the patch stage left without any.

source [file join [file dirname [info script]] load_corners.tcl]
set logs [file join [file dirname $::env(STAGE_OUTPUT)] logs]

detailed_route -output_drc [file join $logs eco_route_drc.rpt] -droute_end_iter 64 -verbose 1

# Antennas
# A rerouted long net can break the rules again: repair with diodes, then route what the repair touched.
set antenna_violations [check_antennas -report_file [file join $logs eco_route_antenna.rpt]]
for {set round 1} {$antenna_violations > 0 && $round <= 3} {incr round} {
  puts "eco_route: round $round, $antenna_violations nets break the antenna rules"
  repair_antennas
  detailed_route -output_drc [file join $logs eco_route_drc.rpt] -droute_end_iter 64 -verbose 1
  set antenna_violations [check_antennas -report_file [file join $logs eco_route_antenna.rpt]]
}
puts "eco_route: $antenna_violations nets break the antenna rules"

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
