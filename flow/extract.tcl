# Parasitics of the routed block for the hand-off views, extracted from the DEF as sign-off extracts them

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology layers carry no via resistance, so each cut layer takes the platform's value per cut
# (its RC script gives kohm).
set rc_script [open $::env(RC_SCRIPT)]
set cut_layers 0
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut_layer kohm]} {
    [[ord::get_db_tech] findLayer $cut_layer] setResistance [expr {$kohm * 1000.0}]
    incr cut_layers
  }
}
close $rc_script
if {$cut_layers == 0} {
  error "extract: $::env(RC_SCRIPT) gives no via resistance"
}

define_process_corner -ext_model_index 0 $::env(RCX_RULES)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
