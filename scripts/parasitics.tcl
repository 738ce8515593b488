# Parasitics of the loaded database for the check scripts

# A routed database is extracted, and a placed one is estimated with the flow's clock wire layer.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  set spef [file rootname $::env(CHECK_LOG)].spef
  define_process_corner -ext_model_index 0 $::env(RCX_RULES)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}
