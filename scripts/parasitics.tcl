# Parasitics of the loaded database for the check scripts

# A placed database is estimated with the flow's clock wire layer.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# A routed database reads the hand-off extraction of its DEF, which is sign-off's own, since the router's
# extractor gives about 8% more wire capacitance.
if {$routed} {
  if {![info exists ::env(CHECK_PARASITICS)] || ![file exists $::env(CHECK_PARASITICS)]} {
    error "parasitics: a routed database needs its extraction in CHECK_PARASITICS"
  }
  read_spef $::env(CHECK_PARASITICS)
} else {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
