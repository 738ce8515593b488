# Worst setup slack of the global stall at the slow, typical and fast corners

set_thread_count $::env(THREADS)

# Corners
define_corners ss tt ff
foreach library $::env(LIBERTY_SLOW) {
  read_liberty -corner ss $library
}
foreach library $::env(LIBERTY_TYPICAL) {
  read_liberty -corner tt $library
}
foreach library $::env(LIBERTY_FAST) {
  read_liberty -corner ff $library
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Clocks
# A database without a clock tree has the clk port on the register clock pins, and is timed with ideal clocks.
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set clock_tree_built [expr {$clock_loads <= 64}]
read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)

# Parasitics
source [file join [file dirname [info script]] parasitics.tcl]
puts "stall: [file tail $::env(CHECK_DATABASE)], [expr {$routed ? {extracted} : {placement}}] parasitics,\
  [expr {$clock_tree_built ? {propagated} : {ideal}}] clocks"

# Stall flags
set flags [get_cells -quiet *stall_flag_q*]
if {![llength $flags]} {
  puts "stall: FAIL no stall flag registers in the database"
  exit 1
}
puts "stall: [llength $flags] stall flag registers"

# SRAM clock gates: the clock gates whose output clocks an SRAM
# Every SRAM is clocked through a gate whose enable is its select, so an SRAM without one fails.
set sram_gates {}
set srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} continue
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend sram_gates [[$driver getInst] getName]
    }
  }
}
puts "stall: [llength $sram_gates] SRAM clock gates for $srams SRAMs"
if {[llength $sram_gates] != $srams} {
  puts "stall: FAIL [expr {$srams - [llength $sram_gates]}] of $srams SRAMs have no clock gate"
  exit 1
}

# Paths by corner
# One path to every endpoint that a flag reaches, so the count of enables is seen as well as the worst one.
set failed 0
foreach corner {ss tt ff} {
  set ends [find_timing_paths -from $flags -path_delay max -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    puts "stall: FAIL $corner: no timed path from the stall flags"
    incr failed
    continue
  }

  # An SRAM's clock gate is told from a lane group's by the SRAM that its output clocks.
  set kinds [dict create register 0 {lane group gate} 0 {SRAM gate} 0 SRAM 0 port 0]
  set sram_gate_worst ""
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[get_property $pin is_port]} {
      dict incr kinds port
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      dict incr kinds SRAM
    } elseif {[string match ICG* $master]} {
      if {[get_full_name $cell] in $sram_gates} {
        dict incr kinds {SRAM gate}
        if {$sram_gate_worst eq ""} {
          set sram_gate_worst [list [get_property $end slack] [get_full_name $pin]]
        }
      } else {
        dict incr kinds {lane group gate}
      }
    } else {
      dict incr kinds register
    }
  }

  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  set counts [join [lmap {kind count} $kinds { string cat "$count $kind" }] ", "]
  puts [format "stall: %s worst setup slack %.1f ps at %s, %d endpoints (%s)" $corner $slack $endpoint [llength $ends] $counts]
  if {[dict get $kinds {SRAM gate}] != [llength $sram_gates]} {
    puts "stall: FAIL $corner: the stall reaches [dict get $kinds {SRAM gate}] of the [llength $sram_gates] SRAM clock gates"
    incr failed
  } elseif {[llength $sram_gates]} {
    puts [format "stall: %s worst setup slack at an SRAM gate enable %.1f ps at %s" $corner {*}$sram_gate_worst]
  }
  if {$slack < 0} {
    puts "stall: FAIL $corner: negative slack on the stall"
    incr failed
  }
  report_checks -from $flags -path_delay max -corner $corner -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

if {$failed} {
  exit 1
}
puts "stall: PASS"
