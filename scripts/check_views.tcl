# Port timing at one corner, of the flat routed block or of its Liberty model in a top of one instance

set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "check_views: corner $corner is neither slow nor fast"
}
set_thread_count $::env(THREADS)

# The model stands in a top that wires each of its pins to a port of the same name, with the ports taken
# from the block's netlist. The top then times it as a chip would, derates and pin loads included.
if {[info exists ::env(CHECK_MODEL)]} {
  set netlist [open $::env(CHECK_NETLIST)]
  set ports {}
  set declarations {}
  foreach line [split [read $netlist] "\n"] {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations " $direction $range$name;"
    } elseif {[llength $ports] && [regexp {^\s*(wire\s|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $netlist
  if {![llength $ports]} {
    error "check_views: no ports found in $::env(CHECK_NETLIST)"
  }
  set top [open $::env(CHECK_WRAPPER) w]
  puts $top "module view_top ([join $ports {, }]);"
  puts $top [join $declarations "\n"]
  puts $top " $::env(DESIGN) block ([join [lmap name $ports { string cat . $name ( $name ) }] {, }]);"
  puts $top "endmodule"
  close $top

  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design view_top
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
} else {
  foreach library [expr {$corner eq "slow" ? $::env(LIBERTY_SLOW) : $::env(LIBERTY_FAST)}] {
    read_liberty $library
  }
  if {[file extension $::env(CHECK_DATABASE)] eq ".def"} {
    foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
      read_lef $lef
    }
    read_def $::env(CHECK_DATABASE)
  } else {
    read_db $::env(CHECK_DATABASE)
  }
  set clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  source $::env(RC_SCRIPT)
  read_spef $::env(CHECK_SPEF)
}

# The resets are bounded by a max delay that ignores clock latency, which a Liberty arc cannot hold, so
# both sides time them as plain setup checks to their synchronizers.
source [file join [file dirname [info script]] .. flow settings.tcl]
unset_path_exceptions -setup -from [get_ports $asynchronous_inputs]

set clock_ports {}
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "check_views: clock [get_name $clock] does not rise at 0"
  }
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set output [open $::env(CHECK_OUTPUT) w]
puts $output "# port check edge clock ps"

# Inputs
# Setup and hold count from the clock port's edge, as a model gives them: the path from the port and the
# register's own check, less the clock latency to it. The input delay and clock uncertainty are the top's.
foreach object [all_inputs] {
  set port [get_full_name $object]
  if {$port in $clock_ports} {
    continue
  }
  set found 0
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_from $object -path_delay $side -group_path_count 1] {
        set start [lindex [$end points] 0]
        set path [expr {[$end data_arrival_time] - [$start arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
          set check setup
          set value [expr {$path + [$end margin] - $latency}]
        } else {
          set check hold
          set value [expr {$latency + [$end margin] - $path}]
        }
        puts $output [format "%s %s %s %s %.2f" $port $check $edge [get_name [$end target_clk]] [sta::time_sta_ui $value]]
        set found 1
      }
    }
  }
  if {!$found} {
    puts $output "$port none - - -"
  }
}

# Outputs
# Every clock rises at 0, so the arrival at the port is the clock-to-output time.
foreach object [all_outputs] {
  set port [get_full_name $object]
  set found 0
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach end [find_timing_paths -${edge}_to $object -path_delay $side -group_path_count 1] {
        set check [expr {$side eq "max" ? "clock_output_late" : "clock_output_early"}]
        puts $output [format "%s %s %s %s %.2f" $port $check $edge [get_name [$end startpoint_clock]] \
          [sta::time_sta_ui [$end data_arrival_time]]]
        set found 1
      }
    }
  }
  if {!$found} {
    puts $output "$port none - - -"
  }
}
close $output
puts "check_views: $corner: port timing written to $::env(CHECK_OUTPUT)"
