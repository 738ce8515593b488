# Setup and hold of one mode at one corner, with sign-off's parasitics, by group

set_thread_count $::env(THREADS)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set output $::env(CHECK_OUTPUT)

proc fail {message} {
  global mode corner
  puts "timing: FAIL $mode $corner: $message"
  exit 1
}

# Corner
if {$corner ni {ss tt ff}} {
  fail "unknown corner, ss, tt or ff wanted"
}
set libraries [dict get [dict create ss $::env(LIBERTY_SLOW) tt $::env(LIBERTY_TYPICAL) ff $::env(LIBERTY_FAST)] $corner]
foreach library $libraries {
  if {![file readable $library]} {
    fail "no Liberty file $library"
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
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" && ![llength [get_lib_cells -quiet */$name]]} {
      fail "$name has no timing view in the corner's Liberty"
    }
  }
}

# Mode
set sdc $::env(CHECK_SDC)
if {![file readable $sdc]} {
  fail "no constraints $sdc"
}
set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_loads > 64} {
  fail "no clock tree, the clk port drives $clock_loads pins"
}

# Parasitics
# A driver without parasitics is allowed only where nothing loads its net (the unused carry of an adder, say).
set spef $::env(CHECK_SPEF)
if {![file readable $spef] || [file size $spef] == 0} {
  fail "no parasitics $spef"
}
read_spef $spef
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "unread annotation report: [string range $annotation 0 200]"
}
if {$partial} {
  fail "$partial drivers partly without parasitics"
}
set loaded_unannotated 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "unread line in the annotation report: $line"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded_unannotated
  }
}
if {$loaded_unannotated} {
  fail "$loaded_unannotated loaded nets without parasitics in [file tail $spef]"
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints find when
# they are read, so they are read once the parasitics are in.
set clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "the constraints leave [get_name $clock] ideal"
  }
}
set clk_period [get_property [get_clocks clk] period]
puts "timing: $mode $corner: [file tail $::env(CHECK_DATABASE)], [file tail $spef] parasitics ($unannotated unloaded drivers without),\
  [file tail $sdc] with clk at [format %.0f $clk_period] ps, propagated clocks"

# Port budgets and crossing bounds as read
# The constraints are written back out, so the budgets are those that the timer applies, after the reference pin is chosen.
set written [file rootname $output].sdc
write_sdc $written
set channel [open $written]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set port_delays {}
set crossing_limits {}
foreach line [split $text "\n"] {
  if {[regexp {^set_(input|output)_delay\s} $line]} {
    if {![regexp {^set_(input|output)_delay\s+([-0-9.eE+]+)\s.*\[get_ports \{([^\}]+)\}\]\s*$} $line -> direction value port]} {
      fail "unread constraint: $line"
    }
    set bounds [regexp -all -inline -- {-(?:min|max)\M} $line]
    if {![llength $bounds]} {
      set bounds {-min -max}
    }
    foreach bound $bounds {
      dict set port_delays $port [string range $bound 1 end] $value
    }
  } elseif {[regexp {^set_max_delay\s.*-from\s+\[get_clocks \{(\w+)\}\]\s+-to\s+\[get_clocks \{(\w+)\}\]\s+([-0-9.eE+]+)\s*$} $line -> from to value]} {
    dict set crossing_limits "$from to $to" $value
  }
}

# Interfaces
# Every data port belongs to exactly one interface, so a new port cannot go unreported.
set interfaces [dict create weight {wgt_*} mel {mel_*} PCM {pcm_*} APB {apb_*} scan {scan_in* scan_out*}]
set clock_and_mode_ports {clk pclk rst_n presetn scan_en}
set port_interface {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name in $clock_and_mode_ports} continue
  set matched {}
  dict for {interface patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend matched $interface
      }
    }
  }
  if {[llength $matched] != 1} {
    fail "port $name belongs to [llength $matched] interfaces"
  }
  dict set port_interface $name [lindex $matched 0]
}

set budgets {}
dict for {name interface} $port_interface {
  set direction [get_property [get_ports $name] direction]
  foreach bound {max min} {
    if {![dict exists $port_delays $name $bound]} {
      fail "no -$bound delay on port $name"
    }
    dict set budgets $interface $direction $bound [dict get $port_delays $name $bound] 1
  }
}

# Groups
# Register to register stays within one clock, since the crossings have groups of their own.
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
set crossings [list \
  "clk to pclk" [list [list -from $core_registers -to $apb_registers]] \
  "pclk to clk" [list [list -from $apb_registers -to $core_registers]]]
lappend groups "global stall" [list [list -from $flags]]

# Path figures
proc touches_sram {end} {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 1
    }
  }
  return 0
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc path_json {end limit} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set limit_text [expr {$limit eq "" ? "null" : [format %.1f $limit]}]
  return [format {{"slack_ps": %.3f, "limit_ps": %s, "sram": %s, "startpoint": %s, "endpoint": %s}} \
    [get_property $end slack] $limit_text [expr {[touches_sram $end] ? "true" : "false"}] [json_string $start] [json_string $finish]]
}

# Endpoints of a group with negative slack, each counted once
proc failing_of {ranges delay} {
  set names {}
  foreach range $ranges {
    foreach end [find_timing_paths {*}$range -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
      dict set names [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict size $names]
}

proc worst_of {ranges delay} {
  set worst ""
  foreach range $ranges {
    set end [lindex [find_timing_paths {*}$range -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$end ne "" && ($worst eq "" || [get_property $end slack] < [get_property $worst slack])} {
      set worst $end
    }
  }
  return $worst
}

# The limit of a port path is the budget of its port, and that of a crossing its bound.
proc path_limit {end group delay} {
  global port_delays crossing_limits
  if {[dict exists $crossing_limits $group]} {
    return [dict get $crossing_limits $group]
  }
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[get_property $pin is_port]} {
      return [dict get $port_delays [get_full_name $pin] $delay]
    }
  }
  return ""
}

# Totals and groups by check
# Hold between clk and pclk is a false path in both modes, so the crossings are timed for setup only.
set checks {}
set failed 0
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
  if {![llength $ends]} {
    fail "no timed $check path"
  }

  # An endpoint can lie in more than one path group (a clock and a max delay), and counts once, at its worst.
  set endpoint_slacks {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoint_slacks $endpoint] || $slack < [dict get $endpoint_slacks $endpoint]} {
      dict set endpoint_slacks $endpoint $slack
    }
  }
  set tns 0.0
  set failing 0
  foreach slack [dict values $endpoint_slacks] {
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  set endpoints [dict size $endpoint_slacks]
  set worst [lindex $ends 0]
  puts [format "timing: %s %s: %s WNS %+.1f ps, TNS %.1f ps, %d endpoints, %d failing, %s -> %s" $mode $corner $check \
    [get_property $worst slack] $tns $endpoints $failing \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

  set check_groups $groups
  if {$check eq "setup"} {
    set check_groups [concat $groups $crossings]
  }
  set rows {}
  foreach {group ranges} $check_groups {
    set end [worst_of $ranges $delay]
    if {$end eq ""} {
      puts "timing: FAIL $mode $corner: no timed $check path in the group $group"
      incr failed
      continue
    }
    set limit [path_limit $end $group $delay]
    if {[dict exists $crossings $group] && $limit eq ""} {
      fail "no max delay between [string map {" to " " and "} $group] in the constraints"
    }
    set group_failing [failing_of $ranges $delay]
    lappend rows "[json_string $group]: [string range [path_json $end $limit] 0 end-1], \"failing\": $group_failing\}"
    puts [format "timing: %s %s: %s %s %+.1f ps%s%s, %d failing, %s -> %s" $mode $corner $check $group [get_property $end slack] \
      [expr {$limit eq "" ? "" : " against [format %.0f $limit] ps"}] [expr {[touches_sram $end] ? ", through an SRAM" : ""}] \
      $group_failing [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -from [get_property $end startpoint] -to [get_property $end endpoint] -path_delay $delay \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  lappend checks [format {%s: {"wns_ps": %.3f, "tns_ps": %.3f, "endpoints": %d, "failing": %d, "worst": %s, "groups": {%s}}} \
    [json_string $check] [get_property $worst slack] $tns $endpoints $failing [path_json $worst ""] [join $rows ", "]]
}
if {$failed} {
  exit 1
}

# Results
set budget_rows {}
dict for {interface directions} $budgets {
  dict for {direction bounds} $directions {
    set values {}
    foreach bound {max min} {
      set found [dict keys [dict get $bounds $bound]]
      lappend values [format {"%s_ps": [%s]} $bound [join [lmap value $found { format %.1f $value }] ", "]]
    }
    lappend budget_rows [format {{"interface": %s, "direction": %s, %s}} [json_string $interface] [json_string $direction] [join $values ", "]]
  }
}
set channel [open $output.tmp w]
puts $channel [format "\{\"mode\": %s, \"corner\": %s, \"period_ps\": %.1f, \"database\": %s, \"database_mtime\": %d, \"parasitics\": %s, \"constraints\": %s," \
  [json_string $mode] [json_string $corner] $clk_period [json_string $::env(CHECK_DATABASE)] [file mtime $::env(CHECK_DATABASE)] \
  [json_string $spef] [json_string $sdc]]
puts $channel " \"checks\": \{[join $checks ",\n  "]\},"
puts $channel " \"budgets\": \[[join $budget_rows ",\n  "]\]\}"
close $channel
file rename -force $output.tmp $output
puts "timing: $mode $corner: complete, [file tail $output]"
