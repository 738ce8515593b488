# SLVT cells by the group of their worst setup path, at SS in the functional mode

set_thread_count $::env(THREADS)
set started [clock milliseconds]

proc fail {message} {
  puts "vt: FAIL $message"
  exit 1
}

# Corner
foreach library $::env(LIBERTY_SLOW) {
  if {![file readable $library]} {
    fail "no Liberty file $library"
  }
  read_liberty $library
}
if {![file readable $::env(CHECK_DATABASE)]} {
  fail "no database $::env(CHECK_DATABASE)"
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Clocks
set port_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set clock_tree_built [expr {$port_loads <= 64}]
if {!$clock_tree_built} {
  fail "no clock tree, the clk port drives $port_loads pins"
}
read_sdc $::env(SDC_FUNC)
source $::env(RC_SCRIPT)

# Parasitics
if {[catch {source [file join [file dirname [info script]] parasitics.tcl]} message]} {
  fail $message
}
if {!$routed} {
  fail "[file tail $::env(CHECK_DATABASE)] is not routed"
}
puts "vt: ss func: [file tail $::env(CHECK_DATABASE)], [file tail $::env(CHECK_PARASITICS)] parasitics,\
  clk at [format %.0f [get_property [get_clocks clk] period]] ps"

# Groups, as the timing summary defines them
# Register to register stays within one clock, since the crossings have groups of their own.
set interfaces [dict create weight {wgt_*} mel {mel_*} PCM {pcm_*} APB {apb_*} scan {scan_in* scan_out*}]
set srams [get_cells -filter "ref_name =~ fakeram*" *]
set sram_inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend sram_inputs $pin
  }
}
set core_registers [all_registers -clock clk -cells]
set apb_registers [all_registers -clock pclk -cells]
set core_flops {}
foreach cell $core_registers {
  if {$cell ni $srams} {
    lappend core_flops $cell
  }
}
set flags [get_cells -quiet *stall_flag_q*]
if {[llength $srams] != 8 || ![llength $flags] || ![llength $apb_registers]} {
  fail "[llength $srams] SRAMs, [llength $flags] stall flags and [llength $apb_registers] pclk registers found"
}

set groups [list \
  "register to register" [list [list -from $core_flops -to $core_flops] [list -from $apb_registers -to $apb_registers]] \
  "SRAM read" [list [list -from $srams]] \
  "into the SRAMs" [list [list -to $sram_inputs]]]
dict for {interface patterns} $interfaces {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  set ranges {}
  if {[llength $inputs]} {
    lappend ranges [list -from $inputs]
  }
  if {[llength $outputs]} {
    lappend ranges [list -to $outputs]
  }
  lappend groups "$interface port" $ranges
}
lappend groups "global stall" [list [list -from $flags]]
lappend groups "clk to pclk" [list [list -from $core_registers -to $apb_registers]]
lappend groups "pclk to clk" [list [list -from $apb_registers -to $core_registers]]

# A path can lie in several groups (a stall flag to an SRAM select, say). It counts to the group listed last,
# so the groups are searched in reverse order and an equal slack keeps the group found first.
set search_order {}
foreach {ranges group} [lreverse $groups] {
  lappend search_order $group $ranges
}

# Ends of each range by kind, to tell the groups of a path from its startpoint and endpoint
proc range_members {objects} {
  set members {}
  foreach object $objects {
    dict set members [get_full_name $object] 1
  }
  return $members
}

set range_sets {}
foreach {group ranges} $search_order {
  foreach range $ranges {
    set from ""
    set to ""
    if {[dict exists $range -from]} {
      set from [range_members [dict get $range -from]]
    }
    if {[dict exists $range -to]} {
      set to [range_members [dict get $range -to]]
    }
    lappend range_sets [list $group $from $to]
  }
}

# A startpoint or endpoint pin stands for its register or SRAM, and a port for itself.
proc path_group {end} {
  global range_sets
  set names {}
  foreach side {startpoint endpoint} {
    set pin [get_property $end $side]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend names [list $name]
    } else {
      lappend names [list $name [get_full_name [get_cells -of_objects $pin]]]
    }
  }
  lassign $names start_names end_names
  foreach range $range_sets {
    lassign $range group from to
    if {[in_range $start_names $from] && [in_range $end_names $to]} {
      return $group
    }
  }
  return ""
}

proc in_range {names members} {
  if {$members eq ""} {
    return 1
  }
  foreach name $names {
    if {[dict exists $members $name]} {
      return 1
    }
  }
  return 0
}

proc paths {arguments} {
  if {[catch {find_timing_paths -path_delay max {*}$arguments} ends]} {
    fail "timing query failed: $ends"
  }
  return $ends
}

# Cells
set standard_cells 0
set slvt_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    lappend slvt_cells [$inst getName]
  }
}
if {!$standard_cells || ![llength $slvt_cells]} {
  fail "$standard_cells standard cells and [llength $slvt_cells] SLVT cells in the database"
}

# Clock tree cells drive a pin of the clock network.
set cell_group {}
set cell_slack {}
set timed_cells {}
foreach name $slvt_cells {
  set outputs [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
  set tree 0
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]]} {
      set tree 1
    }
  }
  if {$tree} {
    dict set cell_group $name "clock tree"
  } else {
    lappend timed_cells $name
  }
}

# Endpoint paths of each group
# The worst path to every endpoint of each group is walked, and each SLVT cell on it keeps the group of
# its worst one.
set candidates {}
foreach name $timed_cells {
  dict set candidates $name 1
}
foreach {group ranges} $search_order {
  set count 0
  foreach range $ranges {
    set ends [paths [concat $range {-group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint}]]
    incr count [llength $ends]
    foreach end $ends {
      set slack [get_property $end slack]
      foreach point [get_property $end points] {
        set pin [get_full_name [get_property $point pin]]
        set name [string range $pin 0 [string last / $pin]-1]
        if {[dict exists $candidates $name] && (![dict exists $cell_slack $name] || $slack < [dict get $cell_slack $name])} {
          dict set cell_slack $name $slack
          dict set cell_group $name $group
        }
      }
    }
  }
  if {!$count} {
    fail "no timed setup path in the group $group"
  }
}

# Worst path of each remaining cell
# A cell whose walked slack is the worst slack at its outputs is placed. Any other needs a query of its own.
# Every path through an input of these cells leaves by an output, so the outputs stand for all their pins.
# The pin's slack and the path's differ in the fifth decimal, so they count as equal within 0.001 ps.
set tolerance 0.001
set walked 0
set queried 0
foreach name $timed_cells {
  set pins [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"]
  set pin_slack ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($pin_slack eq "" || $slack < $pin_slack)} {
      set pin_slack $slack
    }
  }
  if {[dict exists $cell_slack $name] && $pin_slack ne "" && [dict get $cell_slack $name] <= $pin_slack + $tolerance} {
    incr walked
    continue
  }

  incr queried
  set end [lindex [paths [list -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]] 0]
  if {$end eq ""} {
    dict unset cell_slack $name
    dict set cell_group $name untimed
    continue
  }
  dict set cell_slack $name [get_property $end slack]
  set group [path_group $end]
  if {$group ne ""} {
    dict set cell_group $name $group
    continue
  }

  # The worst path of a reset port's buffer is the port's wire, which no group holds, so its worst
  # grouped path is asked for group by group.
  dict set cell_group $name "outside the groups"
  set grouped ""
  foreach {group ranges} $search_order {
    foreach range $ranges {
      set end [lindex [paths [concat $range [list -through $pins -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]]] 0]
      if {$end ne "" && ($grouped eq "" || [get_property $end slack] < [lindex $grouped 0])} {
        set grouped [list [get_property $end slack] $group]
      }
    }
  }
  if {$grouped ne ""} {
    dict set cell_slack $name [lindex $grouped 0]
    dict set cell_group $name [lindex $grouped 1]
  }
}

# Counts
set counts {}
foreach {group ranges} $groups {
  dict set counts $group 0
}
dict set counts "clock tree" 0
dict set counts "outside the groups" 0
dict set counts untimed 0
dict for {name group} $cell_group {
  dict incr counts $group
}
set worst {}
dict for {name slack} $cell_slack {
  set group [dict get $cell_group $name]
  if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
    dict set worst $group $slack
  }
}

set total [llength $slvt_cells]
dict for {group count} $counts {
  if {$group eq "outside the groups" && !$count} continue
  set line [format "vt: %s: %d of %d SLVT cells (%.1f%%)" $group $count $total [expr {100.0 * $count / $total}]]
  if {[dict exists $worst $group]} {
    append line [format ", worst path %+.1f ps" [dict get $worst $group]]
  }
  puts $line
}
puts [format "vt: %d SLVT cells of %d standard cells (%.1f%%)" $total $standard_cells [expr {100.0 * $total / $standard_cells}]]
puts "vt: $walked cells placed by the groups' endpoint paths, $queried by a query of their own"
puts [format "vt: complete in %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
