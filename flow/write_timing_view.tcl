# Liberty model or written constraints of the final layout at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# The top supplies its own drivers, and a model may count ours into every arc, so the constraints must
# set no driving cell.
if {[info exists ::env(VIEW_LIBERTY)]} {
  set sdc [open $::env(VIEW_SDC)]
  set text [read $sdc]
  close $sdc
  if {[string match *set_driving_cell* $text]} {
    error "$::env(VIEW_SDC) sets a driving cell, which the timing model must not include"
  }
}

# One corner a session
# With two corners loaded a cell links to one of them, and the model can take the other corner's delays.
set corners [lsort -unique [regexp -all -inline {_(?:SS|TT|FF)_} $::env(VIEW_LIBERTY_FILES)]]
if {[llength $corners] != 1} {
  error "the Liberty files of $::env(VIEW_CORNER) name the corners {$corners}, where one is needed"
}
foreach library $::env(VIEW_LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(STAGE_INPUT)
source $::env(RC_SCRIPT)
read_spef $::env(VIEW_SPEF)

# The parasitics come first, so the port budgets take the reference register that sign-off takes
set clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {[info exists ::env(VIEW_LIBERTY)]} {
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN) $::env(VIEW_LIBERTY)
}
if {[info exists ::env(VIEW_WRITTEN_SDC)]} {
  write_sdc -map_hpins $::env(VIEW_WRITTEN_SDC)
}
