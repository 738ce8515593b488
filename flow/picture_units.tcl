# Picture of the placed cells coloured by unit, drawn by the open layout tool

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# Units and their highlight groups
set units {
  "MAC lanes" 0
  "broadcast" 1
  "scheduler and stall" 2
  "post-processing" 3
  "history" 4
  "registers and APB" 5
  "mel input" 6
  "weight loader" 7
}

proc named_unit {name} {
  switch -regexp -- $name {
    {u_stall} { return "scheduler and stall" }
    {^u_mac_array\.} { return "MAC lanes" }
    {^u_bcast\.} { return "broadcast" }
    {^u_hist(_[0-3])?\.} { return "history" }
    {^u_wgt_(load|a0|a1|b0|b1)\.} { return "weight loader" }
    {^(u_post|u_pcm_out)\.} { return "post-processing" }
    {^u_sched\.} { return "scheduler and stall" }
    {^u_mel_in\.} { return "mel input" }
    {^(u_core_regs|u_apb_regs|u_cdc_handshake|u_reset_core|u_reset_apb)\.} { return "registers and APB" }
  }
  return ""
}

# Cells of the clock tree, of timing and hold repair and the port buffers stay grey.
proc added_by_layout {inst} {
  set name [$inst getName]
  if {[regexp {^(clkbuf|clock_|hold|rebuffer|load_slew|input|output|scan_enable_buffer|scan_out_buffer|split|wire|fanout|max_cap|max_length|repeater)} $name]} {
    return 1
  }
  return [string match ICG* [[$inst getMaster] getName]]
}

# Fill, taps and decaps drive nothing
proc drives {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

# Registers, SRAMs and the stall flags keep their module's name, so they take its unit. A cell that lost its
# name takes the unit of the nearest named cell that it feeds, through any buffers between them. One that
# feeds no named cell (a port, say) takes the unit of the nearest named cell that drives it.
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![drives $master]} continue
  set owner [named_unit [$inst getName]]
  if {$owner ne ""} {
    dict set unit [$inst getName] $owner
    lappend queue $inst
  }
}

proc spread {queue direction} {
  upvar unit unit
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set owner [dict get $unit [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {($direction eq "back") != [$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
          if {($direction eq "back") != [$other isOutputSignal]} continue
          set neighbour [$other getInst]
          set name [$neighbour getName]
          if {[dict exists $unit $name] || [named_unit $name] ne ""} continue
          dict set unit $name $owner
          lappend next $neighbour
        }
      }
    }
    set queue $next
  }
}

spread $queue back
set named {}
foreach inst [$block getInsts] {
  if {[dict exists $unit [$inst getName]]} {
    lappend named $inst
  }
}
spread $named forward

# Cells, macros and pins, without wires, fill or taps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set area [list -2 -2 [expr {$width + 105.0}] [expr {$height + 2.0}]]
set picture_width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# Added cells
# The highlight colours are fixed and none is grey, so the added cells are drawn alone into a second picture,
# which make turns grey and lays over the first.
set added 0
foreach inst [$block getInsts] {
  if {[added_by_layout $inst]} {
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
puts "picture_units: added by layout $added cells"
save_image -area $area -width $picture_width $::env(PICTURE_ADDED)
gui::clear_highlights -1

# Units
set counts [dict create]
set loose 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![drives $master] || [$master isBlock] || [added_by_layout $inst]} continue
  if {![dict exists $unit $name]} {
    incr loose
    continue
  }
  set owner [dict get $unit $name]
  gui::highlight_inst $name [dict get $units $owner]
  dict incr counts $owner
}
dict for {owner count} $counts {
  puts "picture_units: $owner $count cells"
}
puts "picture_units: no unit $loose cells"

# Legend to the right of the die
set y [expr {$height - 8.0}]
dict for {owner group} $units {
  add_label -position [list [expr {$width + 6.0}] $y] -anchor "left center" -color [lindex {green yellow cyan magenta red dark_green dark_magenta blue} $group] -size 26 $owner
  set y [expr {$y - 16.0}]
}
add_label -position [list [expr {$width + 6.0}] $y] -anchor "left center" -color gray -size 26 "added buffers, clock tree"
save_image -area $area -width $picture_width $::env(PICTURE)
