# Picture of an ECO's new cells in the routed block, drawn by the open layout tool

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Cells that the patch report lists as added or as used spares, and the nets it routed again
set handle [open $::env(PATCH_REPORT)]
set added {}
set routed {}
while {[gets $handle line] >= 0} {
  set name [string map {\\ {}} [lindex $line 1]]
  if {[lindex $line 0] eq "added" || ([lindex $line 0] eq "spare" && [$block findInst $name] ne "NULL")} {
    lappend added $name
  } elseif {[lindex $line 0] eq "spare"} {
    # a spare flop that took its register's name
    lappend added [string map {\\ {}} [lindex $line 6]]
  } elseif {[lindex $line 0] eq "route"} {
    lappend routed [lindex [split $line] 1]
  }
}
close $handle

# The new cells in red over the other cells, with the patch's area and a margin around it
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set box {}
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture_eco: $name is not in the DEF"
  }
  gui::highlight_inst $name 4
  set bbox [$inst getBBox]
  set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $corners
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
      [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
  }
}
foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture_eco: net $name is not in the DEF"
  }
  gui::highlight_net $name 2
  foreach iterm [$net getITerms] {
    set bbox [[$iterm getInst] getBBox]
    if {$box eq {}} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    set box [list [expr {min([lindex $box 0], [$bbox xMin])}] [expr {min([lindex $box 1], [$bbox yMin])}] \
      [expr {max([lindex $box 2], [$bbox xMax])}] [expr {max([lindex $box 3], [$bbox yMax])}]]
  }
}
puts "picture_eco: [llength $added] new or used cells, [llength $routed] nets routed again"
set margin 20.0
set area [lmap value $box sign {-1 -1 1 1} { expr {$value / double($dbu) + $sign * $margin} }]
save_image -area $area -width 1200 $::env(PICTURE)
