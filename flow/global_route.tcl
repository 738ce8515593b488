# Global routing, and repair on the routes at both corners

source [file join [file dirname [info script]] load_corners.tcl]
set congestion_report [file join [file dirname $::env(STAGE_OUTPUT)] logs global_route_congestion.rpt]

# Routes
# A route that ends with overflow stops the stage, and the congestion report shows where.
set_global_routing_layer_adjustment $signal_layer_bottom-$signal_layer_top $route_adjustment
foreach layer $route_adjustment_upper_layers {
  set_global_routing_layer_adjustment $layer $route_adjustment_upper
}
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
read_constraints
report_corners global_route_built

# Repair
global_route -start_incremental
repair_design
hold_scan_enable 1
repair_timing -setup -setup_margin $setup_margin
repair_hold
hold_scan_enable 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_report

# The incremental route ended with a few edges one track over the adjusted capacity, where the repair's
# hold buffers crowd an edge. A full route of the repaired netlist spreads them, and detailed routing
# starts only from a route with no edge over capacity.
# The router writes the congestion report only when an edge is over capacity, so the last route starts
# without one, and any report that it writes stops the stage.
file delete $congestion_report
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
  set channel [open $congestion_report]
  set over [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  error "global_route: $over gcell edges over capacity, see [file tail $congestion_report]"
}
puts "global_route: no gcell edge over capacity"

# Timing on the final routes
estimate_parasitics -global_routing
read_constraints
report_corners global_route
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
