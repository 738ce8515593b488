# Clock trees, SRAM clock pins on the register tree, and repair at both corners

set clock_tree_built 0
source [file join [file dirname [info script]] load_corners.tcl]

# SRAM clocks
# The tree builder would give the macros a tree of their own, clocked well ahead of their read registers. So
# each SRAM's clock gate leaves the net while the tree is built and joins the register tree afterwards, at
# the level of the register leaves. An SRAM without a gate has its clock pin taken off the same way.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  set driver [net_driver [$pin getNet]]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    $gate swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    set sink [$gate findITerm CLK]
  } else {
    set gate NULL
    set sink $pin
  }
  lappend macro_clocks [list $pin $gate $sink [$sink getNet]]
  $sink disconnect
}

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -sink_clustering_size $clock_sink_cluster

# Leaf nets of a clock that no clock gate lies above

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

# SRAM clock gates and buffers
# Each SRAM pin (25 fF, the load of some forty flops) is driven by its clock gate, sized for that load and
# placed at the pin, or else by a buffer of its own there. The gate or buffer hangs at the level of the
# register leaves, from the net that feeds the nearest leaf buffer of its clock's ungated tree.
set index 0
foreach item $macro_clocks {
  lassign $item pin gate sink old_net
  set root [clock_root $old_net]
  set pin_box [$pin getBBox]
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
    error "clock_tree: no register leaf for [[$pin getInst] getName]"
  }
  set parent [[[[net_driver $best] getInst] findITerm A] getNet]

  if {$gate ne "NULL"} {
    set cell $gate
    $sink connect $parent
    [[$gate findITerm GCLK] getNet] setSigType CLOCK
  } else {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] "clock_macro_buffer_$index"]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $parent
    [$cell findITerm Y] connect $net
    $pin connect $net
    incr index
  }
  $cell setLocation $pin_x $pin_y
  $cell setPlacementStatus PLACED
  if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
    odb::dbNet_destroy $old_net
  }
  puts [format "clock_tree: %s/%s driven by %s from %s, whose leaf lies %.1f um away" [[$pin getInst] getName] \
    $macro_clock_pin [$cell getName] [$parent getName] [expr {double($best_distance) / $dbu}]]
}
global_connect
detailed_placement

# Constraints behind the tree, read once the tree's wires have parasitics
estimate_parasitics -placement
read_constraints
report_corners clock_tree_built

# Balance of the SRAM gates
# A gate at the pin takes about 60 ps at the slow corner, twice the leaf buffer that it stands beside, and a
# weight SRAM's gate also hangs at the end of a long wire. Each SRAM pin that lands after the registers'
# median arrival tries its gate one level up the tree and keeps the level that lands nearer that median.
proc register_median {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set median [register_median]
puts [format "clock_tree: registers' median clock arrival %.1f ps" $median]
foreach item $macro_clocks {
  lassign $item pin gate sink old_net
  set arrival [pin_arrival $pin]
  set parent [$sink getNet]
  set driver [net_driver $parent]
  set level "leaf"
  if {$arrival > $median && $driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set upper [[[$driver getInst] findITerm A] getNet]
    $sink disconnect
    $sink connect $upper
    estimate_parasitics -placement
    set upper_arrival [pin_arrival $pin]
    if {abs($upper_arrival - $median) < abs($arrival - $median)} {
      set level "one above the leaf"
      set arrival $upper_arrival
    } else {
      $sink disconnect
      $sink connect $parent
      estimate_parasitics -placement
    }
  }
  puts [format "clock_tree: %s/%s at %.1f ps, hung %s" [[$pin getInst] getName] $macro_clock_pin $arrival $level]
}

# Root latency
# Each buffer of the list is tried between the clk port and the tree's root, and the one whose mean
# arrival lands nearest the target at both corners stays, or none if none comes nearer.
proc mean_error {} {
  set error 0.0
  foreach {corner target} $::clock_mean_target {
    set mean [expr {[mean_clock_arrival clk $corner] + $::clock_mean_offset}]
    set error [expr {max($error, abs($mean - $target))}]
  }
  return $error
}

proc report_means {label} {
  set means {}
  foreach {corner target} $::clock_mean_target {
    lappend means [format "%s %.1f" $corner [expr {[mean_clock_arrival clk $corner] + $::clock_mean_offset}]]
  }
  puts "clock_tree: mean clk arrival $label, extraction expected: [join $means {, }] ps"
}

# A layout with no mean-arrival target gets no latency buffer.
if {[llength $clock_mean_target]} {
  report_means "without a latency buffer"
  set best_master ""
  set best_error [mean_error]
  set port_net [[$block findBTerm clk] getNet]
  set roots [lmap iterm [$port_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  set root_location [[[lindex $roots 0] getInst] getLocation]
  set latency_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_latency_buffers 0]] clock_latency_buffer]
  set latency_net [odb::dbNet_create $block clock_latency_net]
  $latency_net setSigType CLOCK
  foreach iterm $roots {
    $iterm disconnect
    $iterm connect $latency_net
  }
  [$latency_buffer findITerm A] connect $port_net
  [$latency_buffer findITerm Y] connect $latency_net
  $latency_buffer setLocation {*}$root_location
  $latency_buffer setPlacementStatus PLACED
  foreach master $clock_latency_buffers {
    $latency_buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [mean_error]
    puts [format "clock_tree: latency buffer %s leaves the mean %.1f ps from the target" $master $error]
    if {$error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  if {$best_master eq ""} {
    foreach iterm $roots {
      $iterm disconnect
      $iterm connect $port_net
    }
    odb::dbInst_destroy $latency_buffer
    odb::dbNet_destroy $latency_net
  } else {
    $latency_buffer swapMaster [[ord::get_db] findMaster $best_master]
    $latency_buffer setDoNotTouch 1
  }
  detailed_placement
  estimate_parasitics -placement
  read_constraints
  report_means "with [expr {$best_master eq {} ? {no latency buffer} : $best_master}]"
} else {
  puts "clock_tree: no mean-arrival target, so no latency buffer ahead of the root"
}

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
