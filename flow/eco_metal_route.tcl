# Routing of a metal-only ECO: the touched nets alone, on the signal layers, around every other wire
# The router rips up and moves neighbours that are ordinary nets, so in this scratch session every other net
# becomes a special net whose shapes are its present wires, which the router must keep clear of. Only the
# touched nets' wiring is taken back into the patched DEF by the splice that follows.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)
set logs [file join [file dirname $::env(STAGE_OUTPUT)] logs]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]

set touched [dict create]
set handle [open $::env(ECO_TOUCHED)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} continue
  if {[$block findNet $name] eq "NULL"} {
    error "eco_metal_route: touched net $name is not in the patched layout"
  }
  dict set touched $name 1
}
close $handle

# Held nets
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_metal_route: $held nets held as special nets with $shapes shapes, [dict size $touched] nets to route"

# Routes
# A patch that touches no net (a change that the layout already has) leaves nothing to route.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set antenna_violations 0
if {[dict size $touched] > 0} {
  global_route -congestion_report_file [file join $logs eco_global_route_congestion.rpt] -verbose
  detailed_route -output_drc [file join $logs eco_route_drc.rpt] -droute_end_iter 64 -verbose 1
  set antenna_violations [check_antennas -report_file [file join $logs eco_route_antenna.rpt]]
}
puts "eco_metal_route: $antenna_violations nets break the antenna rules"
if {$antenna_violations > 0} {
  error "eco_metal_route: $antenna_violations nets break the antenna rules, and a metal-only change adds no diode"
}

# Wire of each routed net, for the patch report
set handle [open [file join [file dirname $::env(STAGE_OUTPUT)] eco_route_lengths.txt] w]
foreach name [lsort [dict keys $touched]] {
  set wire [[$block findNet $name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  puts $handle "$name [format %.2f [expr {double($length) / [$block getDefUnits]}]]"
}
close $handle

write_def $::env(STAGE_OUTPUT)
