# DEF and netlists of a saved stage

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# Cells without signal pins (taps, fill) stay out of the netlists
set physical_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] ni {POWER GROUND}} }]
  if {1 ni $signals} {
    lappend physical_only [$master getName]
  }
}

write_def $::env(VIEW_DEF)
write_verilog -remove_cells $physical_only $::env(VIEW_NETLIST)

# Equivalence copy
# The scan outputs leave this copy, as they leave the reference, because the RTL ties them low.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical_only $::env(VIEW_EQUIVALENCE)
