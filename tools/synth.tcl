# Synthesis of the vocoder engine in gatesyn, driven by tools.mk

set_thread_count $::env(THREADS)

# Libraries
# Standard cells come first because the first library sets the time unit, and the SRAM views come last.
foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Keep every register of the RTL by name, with its polarity, so that the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Revision cells
# The tie cell that a bit does not use drives nothing, and would be swept, but a metal-only release needs
# both cells of every bit. Older sources have no such wrapper.
set revision_cells [get_cells -hierarchical *u_revision*]
if {[llength $revision_cells]} {
  set_dont_touch $revision_cells
}

synthesize -effort high -stages $::env(SYNTH_STAGES)

# Results
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
