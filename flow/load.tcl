# Kit, constraints and the previous stage's design

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  foreach library $::env(LIBERTY_SLOW) {
    read_liberty $library
  }
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach library $::env(LIBERTY_SLOW) {
    read_liberty $library
  }
  read_verilog $::env(STAGE_INPUT)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
}
