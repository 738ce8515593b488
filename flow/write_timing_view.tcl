# Liberty model or written constraints of the final layout at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

foreach library $::env(VIEW_LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)

# A model would count the block's own input drivers into every arc, so they are left out of it for the top
# to supply.
if {[info exists ::env(VIEW_LIBERTY)]} {
  proc set_driving_cell {args} {}
}
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(RC_SCRIPT)
read_spef $::env(VIEW_SPEF)

if {[info exists ::env(VIEW_LIBERTY)]} {
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIBERTY)
}
if {[info exists ::env(VIEW_WRITTEN_SDC)]} {
  write_sdc -map_hpins $::env(VIEW_WRITTEN_SDC)
}
