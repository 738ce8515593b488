# Kit at the slow and fast corners, constraints and the previous stage's design

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

define_corners slow fast
foreach library $::env(LIBERTY_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(LIBERTY_FAST) {
  read_liberty -corner fast $library
}
read_db $::env(STAGE_INPUT)

# Stages behind the tree read the constraints with propagated clocks, and with port budgets that count from
# the registers' mean clock arrival.
if {![info exists clock_tree_built]} {
  set clock_tree_built 1
}
read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(LAYOUT_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top

# Port budgets
# The constraints pick the register at the mean clock arrival as the budgets' reference when they are read,
# so they are read again once the wires of the clock tree have parasitics, as sign-off reads them after
# extraction. Reading them again replaces every delay and its reference.
proc read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
}

# Last gate of each input port
# A port that reaches a register through one gate (the weight row's select, say) shares that gate with
# the port's late enable. Hold padding behind the gate would delay the enable as well, so these nets are
# kept from hold repair, which then pads on the port's side of the gate.
proc port_gate_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $::asynchronous_inputs} continue
    set front [list $net]
    while {[llength $front]} {
      set net [lindex $front 0]
      set front [lrange $front 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output $pin
          }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          lappend front [$output getNet]
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[[[$load getInst] getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
            dict set nets [[$output getNet] getName] [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $nets]
}

# Scan enable tree
# scan_en is held low in the functional constraints, so its tree is untimed there, and timing repair took
# its buffers apart into chains up to 14 deep. The tree that scan stitching built is held while timing is
# repaired, and stays open to design repair, which keeps its slew and load limits.
proc hold_scan_enable {hold} {
  set block [ord::get_db_block]
  set front [list [[$block findBTerm scan_en] getNet]]
  set count 0
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    $net setDoNotTouch $hold
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      $inst setDoNotTouch $hold
      incr count
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend front [$pin getNet]
        }
      }
    }
  }
  puts "hold_scan_enable: $count buffers of the scan enable tree [expr {$hold ? {held} : {released}}]"
}

# Hold repair
# Delay cells are freed for this step only. The SRAM clock pins take a larger hold uncertainty than the
# constraints give, as a margin of the flow alone, and the constraints are restored afterwards.
proc repair_hold {} {
  unset_dont_use $::hold_cells
  set macro_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_clocks [get_pins "[$inst getName]/$::macro_clock_pin"]
    }
  }
  set gate_nets {}
  foreach net [port_gate_nets] {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend gate_nets $net
    }
  }
  puts "repair_hold: [llength $gate_nets] nets behind the last gate of an input port kept from padding"
  set_clock_uncertainty -hold $::macro_hold_uncertainty $macro_clocks
  repair_timing -hold -hold_margin $::hold_margin
  unset_clock_uncertainty -hold $macro_clocks
  foreach net $gate_nets {
    $net setDoNotTouch 0
  }
  set_dont_use $::hold_cells
}

# Timing summary at both corners
proc report_corners {stage} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_clock_latency -clock clk -scenes $corner
    report_clock_skew -clock clk -scenes $corner
  }
  report_design_area
}
