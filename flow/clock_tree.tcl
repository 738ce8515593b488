# Clock trees, SRAM clock pins on the register tree, and repair at both corners

set clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of their read registers, so
# their clock pins leave the net while the tree is built and join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $macro_clock_pin]
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster

# Leaf nets of a clock that no clock gate lies above
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} continue
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves [list $net [clock_root $net] {*}[[$driver getInst] getLocation]]
  }
}

# SRAM clock buffers
# Each SRAM pin (25 fF, the load of some forty flops) gets a buffer of its own at the level of the register
# leaves, fed by the net that feeds the nearest leaf buffer of its clock's ungated tree.
set index 0
foreach item $macro_clocks {
  lassign $item iterm old_net
  set root [clock_root $old_net]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} continue
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock_tree: no register leaf for [[$iterm getInst] getName]"
  }
  set parent [[[[net_driver $best] getInst] findITerm A] getNet]

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
    odb::dbNet_destroy $old_net
  }
  puts [format "clock_tree: %s/%s buffered from %s, whose leaf lies %.1f um away" [[$iterm getInst] getName] \
    $macro_clock_pin [$parent getName] [expr {double($best_distance) / $dbu}]]
  incr index
}
global_connect
detailed_placement

# Constraints behind the tree, read once the tree's wires have parasitics
estimate_parasitics -placement
read_constraints
report_corners clock_tree_built

# Repair at both corners
hold_scan_enable 1
repair_timing -setup -setup_margin $setup_margin
repair_hold
hold_scan_enable 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_constraints
report_corners clock_tree
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -format full_clock_expanded

write_db $::env(STAGE_OUTPUT)
