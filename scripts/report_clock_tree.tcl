# Insertion delay, skew and clock pin slew of the clock trees at one corner

set_thread_count $::env(THREADS)
set corner $::env(CHECK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0
# The top balances against the mean arrival of each clock at the block's registers, so a new layout keeps
# release 1.7's means (doc/integration.rst, Clocks) within a tolerance.
set mean_reference [dict create ss {clk 238.8 pclk 59.4} tt {clk 178.1 pclk 44.0} ff {clk 143.9 pclk 35.3}]
set mean_tolerance 10.0
# A layout with no mean-arrival target (CLOCK_MEAN_HELD=0, the tall layout) prints its means, which later
# releases of that layout are held to.
set mean_held [expr {![info exists ::env(CLOCK_MEAN_HELD)] || $::env(CLOCK_MEAN_HELD)}]

# Corner
set libraries [dict get [dict create ss $::env(LIBERTY_SLOW) tt $::env(LIBERTY_TYPICAL) ff $::env(LIBERTY_FAST)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Clocks
# A database without a clock tree has the clk port on the register clock pins. The constraints then keep
# the clocks ideal, as in the flow, and the check fails on the missing tree.
set port_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set clock_tree_built [expr {$port_loads <= 64}]
read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)

# Parasitics
source [file join [file dirname [info script]] parasitics.tcl]

# Tree cells
# Buffers, inverters and clock gates are followed from each clock port down to the register clock pins.
proc tree_pins {port} {
  set pins {}
  set cells 0
  set sinks 0
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|HB|ICG|CKINV|CKBUF)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        incr cells
        lappend pins [list $name tree]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins [list "[$inst getName]/[[$output getMTerm] getName]" tree]
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
        lappend pins [list $name sink]
      }
    }
  }
  return [list $pins $cells $sinks]
}

set failed 0
lassign [tree_pins clk] clock_pins clock_cells clock_sinks
lassign [tree_pins pclk] apb_pins apb_cells apb_sinks
puts "clock: $corner: [file tail $::env(CHECK_DATABASE)], [expr {$routed ? {extracted} : {placement}}] parasitics,\
  clk $clock_cells tree cells to $clock_sinks sinks, pclk $apb_cells to $apb_sinks"
if {$port_loads > 64 || $clock_cells == 0} {
  puts "clock: FAIL $corner: no clock tree, the clk port drives $port_loads pins"
  incr failed
}
foreach clock {clk pclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    puts "clock: FAIL $corner: the constraints leave $clock ideal"
    incr failed
  }
}

# Insertion and skew of clk
# Both come from the late arrival at every register and SRAM clock pin, so the skew is the spread of the tree
# itself. The spread against the early derated arrival, which the timing reports call skew, is only printed.
set sinks [all_registers -clock clk -clock_pins]
set sram_sinks 0
set latest {}
set earliest {}
set earliest_derated ""
foreach pin $sinks {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr sram_sinks
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "clock: FAIL $corner: no arrival at [get_full_name $pin]"
    exit 1
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [get_full_name $pin]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [get_full_name $pin]]
  }
  set early [get_property $pin arrival_min_rise]
  if {$earliest_derated eq "" || $early < $earliest_derated} {
    set earliest_derated $early
  }
}
if {$sram_sinks != 8 || [llength $sinks] < 8} {
  puts "clock: FAIL $corner: [llength $sinks] clk sinks, $sram_sinks of them SRAMs, 8 SRAMs planned"
  exit 1
}
set insertion [lindex $latest 0]
set skew [expr {$insertion - [lindex $earliest 0]}]
puts [format "clock: %s: clk insertion %.1f ps at %s, limit %.0f" $corner $insertion [lindex $latest 1] $insertion_limit]
puts [format "clock: %s: clk skew %.1f ps over %d sinks (%d SRAMs), earliest %.1f ps at %s, limit %.0f" \
  $corner $skew [llength $sinks] $sram_sinks [lindex $earliest 0] [lindex $earliest 1] $skew_limit]
puts [format "clock: %s: clk spread with the early derate on the earliest sink %.1f ps, not held to the limit" \
  $corner [expr {$insertion - $earliest_derated}]]
if {$insertion > $insertion_limit} {
  puts "clock: FAIL $corner: insertion over the limit"
  incr failed
}
if {$skew > $skew_limit} {
  puts "clock: FAIL $corner: skew over the limit"
  incr failed
}

# Mean arrival of each clock at its registers, midway between early and late, as the constraints' port
# budgets take it from the procedure that they source
foreach clock {clk pclk} {
  set mean [mean_clock_arrival $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    puts "clock: FAIL $corner: no mean arrival of $clock"
    exit 1
  }
  if {!$mean_held} {
    puts [format "clock: %s: %s mean arrival %.1f ps, no target" $corner $clock $mean]
    continue
  }
  set reference [dict get $mean_reference $corner $clock]
  puts [format "clock: %s: %s mean arrival %.1f ps, release 1.7 %.1f, within %.0f" $corner $clock $mean $reference $mean_tolerance]
  if {abs($mean - $reference) > $mean_tolerance} {
    puts "clock: FAIL $corner: $clock mean arrival moved from release 1.7's"
    incr failed
  }
}

# Slew limit on clock paths
# The constraints as read are written out, and every set_max_transition with -clock_path gives a limit.
set written [file join [file dirname $::env(CHECK_LOG)] clock_constraints_$corner.sdc]
write_sdc $written
set channel [open $written]
set slew_limit ""
foreach line [split [read $channel] "\n"] {
  if {![string match "set_max_transition*" $line] || [string first "-clock_path" $line] < 0} continue
  if {![regexp {^set_max_transition\s+(?:-\S+\s+)*([0-9.eE+-]+)\s} $line -> value]} {
    puts "clock: FAIL $corner: unread constraint: $line"
    exit 1
  }
  if {$slew_limit eq "" || $value < $slew_limit} {
    set slew_limit $value
  }
}
close $channel

# Slew at every pin of both trees
set worst [dict create sink {0 none} tree {0 none}]
foreach item [concat $clock_pins $apb_pins] {
  lassign $item name kind
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    puts "clock: FAIL $corner: the timer has no pin $name"
    exit 1
  }
  set slew [get_property $pin slew_max]
  if {$slew > [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slew [get_full_name $pin]]
  }
}
puts [format "clock: %s: worst slew %.1f ps at a register or SRAM clock pin (%s), %.1f ps in the trees (%s)" \
  $corner {*}[dict get $worst sink] {*}[dict get $worst tree]]
set worst_slew [tcl::mathfunc::max [lindex [dict get $worst sink] 0] [lindex [dict get $worst tree] 0]]
if {$slew_limit eq ""} {
  puts "clock: $corner: the constraints set no slew limit on clock paths"
} else {
  puts [format "clock: %s: slew limit on clock paths %.1f ps" $corner $slew_limit]
  if {$worst_slew > $slew_limit} {
    puts "clock: FAIL $corner: clock slew over the limit"
    incr failed
  }
}

if {$failed} {
  exit 1
}
puts "clock: $corner: PASS"
