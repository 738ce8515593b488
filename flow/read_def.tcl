# A routed DEF into a database of its own

source [file join [file dirname [info script]] settings.tcl]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
write_db $::env(STAGE_OUTPUT)
