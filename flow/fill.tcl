# Filler cells in every row

source [file join [file dirname [info script]] load_corners.tcl]

# Each threshold voltage has its own fillers, so that implants stay continuous along a row.
filler_placement $filler_cells
global_connect
check_placement -verbose

# Rows left with a gap
# Rows are cut around the macros, so the rows' area less that of the cells is what stays empty.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "fill: %.3f um2 of the rows left empty" $empty]
if {$empty > 0.01} {
  error "fill: rows have gaps"
}

write_db $::env(STAGE_OUTPUT)
