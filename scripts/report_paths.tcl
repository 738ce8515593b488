# Worst paths of the functional mode at one corner, by group

set_thread_count $::env(THREADS)
set corner $::env(CHECK_CORNER)
set delay [dict get {ss max ff min} $corner]
set check [dict get {max setup min hold} $delay]
set near_ps 50.0

# Corner
set libraries [dict get [dict create ss $::env(LIBERTY_SLOW) ff $::env(LIBERTY_FAST)] $corner]
foreach library $libraries {
  if {![file readable $library]} {
    puts "paths: FAIL $corner: no Liberty file $library"
    exit 1
  }
  read_liberty $library
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Every cell that drives a signal needs a timing view at this corner
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set drives 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set drives 1
    }
  }
  if {$drives && ![llength [get_lib_cells -quiet */$name]]} {
    puts "paths: FAIL $corner: $name has no timing view in the corner's Liberty"
    exit 1
  }
}

# Clocks
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set clock_tree_built [expr {$clock_loads <= 64}]
if {!$clock_tree_built} {
  puts "paths: FAIL $corner: no clock tree, the clk port drives $clock_loads pins"
  exit 1
}
source $::env(RC_SCRIPT)

# Parasitics
# PATHS_SPEF reads a given extraction (sign-off's, say) in place of our own.
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  set parasitics [file tail $::env(PATHS_SPEF)]
} else {
  source [file join [file dirname [info script]] parasitics.tcl]
  if {!$routed} {
    puts "paths: FAIL $corner: [file tail $::env(CHECK_DATABASE)] is not routed, so nothing can be extracted"
    exit 1
  }
  set parasitics "extracted"
}

# Constraints after the parasitics, so that the port budgets take sign-off's reference register
read_sdc $::env(SDC_FUNC)
puts "paths: $corner: [file tail $::env(CHECK_DATABASE)], $parasitics parasitics, propagated clocks, $check"

# Groups
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend sram_inputs $pin
  }
}
set registers [all_registers -cells]
set flags [get_cells -quiet *stall_flag_q*]
set lane_groups {}
set lanes {}
foreach cell $registers {
  switch -glob [get_full_name $cell] {
    u_bcast.g_group* { lappend lane_groups $cell }
    u_mac_array.* { lappend lanes $cell }
  }
}
if {[llength $srams] != 8 || ![llength $flags] || ![llength $lane_groups] || ![llength $lanes]} {
  puts "paths: FAIL $corner: [llength $srams] SRAMs, [llength $flags] stall flags,\
    [llength $lane_groups] lane group and [llength $lanes] lane registers found"
  exit 1
}

# The broadcast byte and the weight row reach the lane group registers, and the lanes multiply from there.
# Both are known risks, so they get groups of their own inside the register group.
set groups [list \
  "register to register" [list -from $registers -to $registers] \
  "into the lane groups" [list -to $lane_groups] \
  "lane groups to lanes" [list -from $lane_groups -to $lanes] \
  "SRAM read" [list -from $srams] \
  "into an SRAM" [list -to $sram_inputs] \
  "input port" [list -from [all_inputs -no_clocks]] \
  "output port" [list -to [all_outputs]] \
  "global stall" [list -from $flags]]

# Path figures
# Depth counts the cells between the launching register, SRAM or port and the endpoint, and travel adds up
# the distance between the pins that each net joins on the path. The data path delay runs from the
# launching clock pin (or the input port) to the endpoint.
proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
  } else {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc launch_arrival {end} {
  global delay
  set first [get_property [lindex [get_property $end points] 0] pin]
  if {[get_property $first is_port]} {
    return [list $first [get_property [lindex [get_property $end points] 0] arrival]]
  }
  foreach pin [get_pins -of_objects [get_cells -of_objects $first]] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return [list $pin [get_property $pin arrival_${delay}_rise]]
    }
  }
  return {}
}

proc data_path_delay {end} {
  lassign [launch_arrival $end] start launch
  return [expr {[get_property [lindex [get_property $end points] end] arrival] - $launch}]
}

proc describe {end} {
  global corner
  lassign [launch_arrival $end] start launch
  if {$start eq ""} {
    puts "paths: FAIL $corner: no launching clock pin on [get_full_name [get_property $end startpoint]]"
    exit 1
  }
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set pins {}
  set depth {}
  set buffers 0
  set travel 0.0
  set previous [pin_location $start]
  foreach point $points {
    set pin [get_property $point pin]
    lappend pins $pin
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set instance [get_cells -of_objects $pin]
      if {$pin ne $first && [get_full_name $instance] ni $depth} {
        lappend depth [get_full_name $instance]
        if {[regexp {^(BUF|INV|HB)} [get_property $instance ref_name]]} {
          incr buffers
        }
      }
    }
    set location [pin_location $pin]
    lassign $location x y
    lassign $previous previous_x previous_y
    set travel [expr {$travel + abs($x - $previous_x) + abs($y - $previous_y)}]
    set previous $location
  }
  set path_ps [data_path_delay $end]
  if {$path_ps <= 0} {
    puts "paths: FAIL $corner: unread data path from [get_full_name $start]"
    exit 1
  }
  return [dict create slack [get_property $end slack] depth [llength $depth] buffers $buffers pins $pins \
    path $path_ps travel [expr {$travel / [[ord::get_db_tech] getDbUnitsPerMicron]}] \
    start [get_full_name $first] end [get_full_name [get_property $end endpoint]]]
}

proc kind {pin flags} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match fakeram* $master]} {
    return SRAM
  } elseif {[string match ICG* $master]} {
    return "clock gate"
  } elseif {$cell in $flags} {
    return "stall flag"
  }
  return register
}

proc spef_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name {\\&} name
  return $name
}

# Ten worst paths
# The log holds the figures and the full reports. The tables go beside it as text for the run record.
set table_file [file rootname $::env(CHECK_LOG)].rst
set table [open $table_file w]
set corner_name [string toupper $corner]

set ends [lrange [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
if {[llength $ends] < 10} {
  puts "paths: FAIL $corner: [llength $ends] $check paths found, ten wanted"
  exit 1
}
puts $table ".. list-table:: Ten worst $check paths at $corner_name, func mode\n   :header-rows: 1\n"
puts $table "   * - slack (ps)\n     - from\n     - to\n     - startpoint\n     - endpoint"
set rank 0
foreach end $ends {
  set figures [describe $end]
  set from [kind [get_property $end startpoint] $flags]
  set to [kind [get_property $end endpoint] $flags]
  puts $table [format "   * - %+.1f\n     - %s\n     - %s\n     - ``%s``\n     - ``%s``" \
    [dict get $figures slack] $from $to [dict get $figures start] [dict get $figures end]]
  puts [format "paths: %s: worst %d %+.1f ps, %s to %s, %s -> %s" $corner [incr rank] [dict get $figures slack] \
    $from $to [dict get $figures start] [dict get $figures end]]
}

# Worst path of each group
set failed 0
set worst_paths {}
foreach {group range} $groups {
  set worst [lindex [find_timing_paths {*}$range -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    puts "paths: FAIL $corner: no timed path in the group $group"
    incr failed
    continue
  }
  set figures [describe $worst]
  set near [find_timing_paths {*}$range -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {[dict get $figures slack] + $near_ps}]]
  dict set figures near [llength $near]
  dict set worst_paths $group $figures
  puts "paths: $corner: report of the group $group"
  report_checks -from [lindex [launch_arrival $worst] 0] -to [get_property $worst endpoint] -path_delay $delay \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

# Wire share
# The nets of every worst path are read again with no capacitance and a 0.001 ohm star from the driver, and
# each path is timed again through the same pins. The wire share is the part of the data path delay that
# this takes away: wire delay, the load of the wire on its driver and the slew that the wire degrades.
set spef_file [file rootname $::env(CHECK_LOG)]_ideal.spef
set spef [open $spef_file w]
puts $spef "*SPEF \"ieee 1481-1999\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
puts $spef "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
puts $spef "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
set ideal_nets {}
dict for {group figures} $worst_paths {
  foreach pin [dict get $figures pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $ideal_nets} continue
    lappend ideal_nets [get_full_name $net]
    set driver ""
    set loads {}
    set connections {}
    foreach term [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      if {[get_property $term is_port]} {
        set node [spef_name [get_full_name $term]]
        set direction [expr {[get_property $term direction] eq "input" ? "I" : "O"}]
        set drives [expr {$direction eq "I"}]
        set line "*P $node $direction"
      } else {
        set node "[spef_name [get_full_name [get_cells -of_objects $term]]]:[get_property $term lib_pin_name]"
        set direction [expr {[get_property $term direction] eq "output" ? "O" : "I"}]
        set drives [expr {$direction eq "O"}]
        set line "*I $node $direction"
      }
      lappend connections $line
      if {$drives} {
        set driver $node
      } else {
        lappend loads $node
      }
    }
    puts $spef "*D_NET [spef_name [get_full_name $net]] 0\n*CONN\n[join $connections \n]\n*RES"
    set index 0
    foreach load $loads {
      puts $spef "[incr index] $driver $load 0.001"
    }
    puts $spef "*END\n"
  }
}
close $spef
read_spef $spef_file

puts $table "\n.. list-table:: Worst $check path of each group at $corner_name, func mode\n   :header-rows: 1\n"
puts $table "   * - group\n     - slack (ps)\n     - endpoints within [format %.0f $near_ps] ps\n     - depth (buffers)\n     - wire share\n     - travel (um)\n     - startpoint\n     - endpoint"
dict for {group figures} $worst_paths {
  set pins [dict get $figures pins]
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through $pin
  }
  set ideal [lindex [find_timing_paths -from [lindex $pins 0] {*}$through -to [lindex $pins end] -path_delay $delay] 0]
  if {$ideal eq ""} {
    puts "paths: FAIL $corner: the path of the group $group is lost with ideal wires"
    incr failed
    continue
  }
  set ideal_ps [data_path_delay $ideal]
  set wire [expr {100.0 * (1.0 - $ideal_ps / [dict get $figures path])}]
  puts $table [format "   * - %s\n     - %+.1f\n     - %d\n     - %d (%d)\n     - %.0f%%\n     - %.0f\n     - ``%s``\n     - ``%s``" \
    $group [dict get $figures slack] [dict get $figures near] [dict get $figures depth] [dict get $figures buffers] \
    $wire [dict get $figures travel] [dict get $figures start] [dict get $figures end]]
  puts [format "paths: %s: %s %+.1f ps, %d endpoints within %.0f ps, depth %d (%d buffers), data path %.1f ps, %.1f ps with ideal wires, wire share %.0f%%, travel %.0f um, %s -> %s" \
    $corner $group [dict get $figures slack] [dict get $figures near] $near_ps [dict get $figures depth] [dict get $figures buffers] \
    [dict get $figures path] $ideal_ps $wire [dict get $figures travel] [dict get $figures start] [dict get $figures end]]
}
close $table

if {$failed} {
  exit 1
}
puts "paths: $corner: complete, tables in [file tail $table_file]"
