# Port timing, pin loads and limits at one corner, of the flat routed block or of its Liberty model in a top of one instance

set corner $::env(CHECK_CORNER)
set corner_liberty [dict create slow LIBERTY_SLOW typical LIBERTY_TYPICAL fast LIBERTY_FAST]
if {![dict exists $corner_liberty $corner]} {
  error "check_views: corner $corner is not one of [dict keys $corner_liberty]"
}
set slews $::env(CHECK_SLEWS)
set loads $::env(CHECK_LOADS)
foreach value [concat $slews $loads] {
  if {![string is double -strict $value] || $value < 0} {
    error "check_views: slew or load $value is not a number of ps or fF"
  }
}
if {[llength $slews] < 1 || [llength $loads] < 1} {
  error "check_views: no slews or no loads given"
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
  foreach library $::env([dict get $corner_liberty $corner]) {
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
puts $output "# slews_ps $slews"
puts $output "# loads_fF $loads"
puts $output "# port figure edge clock slew_ps load_fF value"

proc record {port figure edge clock slew load value} {
  puts $::output [format "%s %s %s %s %s %s %s" $port $figure $edge $clock $slew $load $value]
}

# Limit, value and slack of the worst pin on a net, or nothing where the net is not checked
proc net_check {net check} {
  sta::redirect_string_begin
  report_check_types -net $net -$check -verbose -digits 4
  set text [sta::redirect_string_end]
  set name [expr {$check eq "max_slew" ? "slew" : "capacitance"}]
  if {![regexp "\\mmax $name\\s+(\\S+)\\s+$name\\s+(\\S+)\\s+-+\\s+Slack\\s+(\\S+)" $text -> limit value slack]} {
    if {[string trim $text] ne ""} {
      error "check_views: unread report of $check on [get_full_name $net]: $text"
    }
    return {}
  }
  list $limit $value $slack
}

# Pin loads and limits, with nothing outside the block
# A port's capacitance is its net's wire and pins on the block's side. An input accepts the largest slew
# that keeps every pin behind it within its limit, measured with the port at that limit because the wire's
# degradation depends on the slew. An output accepts the load that its driver's limit leaves.
set_load 0 [all_outputs]
set_input_transition 0 [all_inputs]
set scene [sta::cmd_scene]
set input_limits {}
foreach object [all_inputs] {
  set net [get_nets -of_objects $object]
  set found [net_check $net max_slew]
  if {[llength $found]} {
    set_input_transition [lindex $found 0] $object
    dict set input_limits [get_full_name $object] [lindex $found 0]
  }
}
foreach object [concat [all_inputs] [all_outputs]] {
  set port [get_full_name $object]
  set net [get_nets -of_objects $object]
  foreach side {min max} {
    record $port capacitance $side - - - [format %.4f [sta::capacitance_sta_ui [$net capacitance $scene $side]]]
  }
  if {[get_property $object direction] eq "input"} {
    if {[dict exists $input_limits $port]} {
      lassign [net_check $net max_slew] limit value slack
      record $port max_transition - - - - [format %.3f [expr {[dict get $input_limits $port] + $slack}]]
    } else {
      record $port max_transition - - - - none
    }
  } else {
    set found [net_check $net max_capacitance]
    record $port max_capacitance - - - - [expr {[llength $found] ? [format %.4f [lindex $found 2]] : "none"}]
    set found [net_check $net max_slew]
    record $port max_transition - - - - [expr {[llength $found] ? [format %.3f [lindex $found 0]] : "none"}]
  }
}

# Timing at each slew and load
# Every input, the clock ports included, switches with the slew of the point.
foreach slew $slews {
  set_input_transition $slew [all_inputs]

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
          record $port $check $edge [get_name [$end target_clk]] $slew - [format %.2f [sta::time_sta_ui $value]]
          set found 1
        }
      }
    }
    if {!$found} {
      record $port none - - $slew - -
    }
  }

  # Outputs
  # Every clock rises at 0, so the arrival at the port is the clock-to-output time.
  foreach load $loads {
    set_load $load [all_outputs]
    foreach object [all_outputs] {
      set port [get_full_name $object]
      set found 0
      foreach edge {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -${edge}_to $object -path_delay $side -group_path_count 1] {
            set check [expr {$side eq "max" ? "clock_output_late" : "clock_output_early"}]
            record $port $check $edge [get_name [$end startpoint_clock]] $slew $load \
              [format %.2f [sta::time_sta_ui [$end data_arrival_time]]]
            set found 1
          }
        }
      }
      if {$found} {
        foreach edge {rise fall} {
          record $port transition $edge - $slew $load [format %.2f [get_property $object slew_max_$edge]]
        }
      } else {
        record $port none - - $slew $load -
      }
    }
  }
}
puts $output "# complete"
close $output
puts "check_views: $corner: port timing at slews {$slews} ps and loads {$loads} fF written to $::env(CHECK_OUTPUT)"
