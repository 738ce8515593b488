# Setup and hold slack of every endpoint in one mode at one corner, for comparing two layouts
# With CHECK_ENDPOINTS, it lists instead the cells and nets on the worst paths into the endpoints named there.

set_thread_count $::env(THREADS)
set corner $::env(CHECK_CORNER)
set libraries [dict get [dict create ss $::env(LIBERTY_SLOW) ff $::env(LIBERTY_FAST)] $corner]
foreach library $libraries {
  read_liberty $library
}
read_db $::env(CHECK_DATABASE)
if {![file readable $::env(CHECK_SPEF)]} {
  puts "endpoints: FAIL no parasitics $::env(CHECK_SPEF)"
  exit 1
}
read_spef $::env(CHECK_SPEF)

# Constraints after the parasitics, so that the port budgets take sign-off's reference register
set clock_tree_built 1
read_sdc $::env(CHECK_SDC)

set output [open $::env(CHECK_OUTPUT) w]

# Slack by endpoint
if {![info exists ::env(CHECK_ENDPOINTS)]} {
  set count 0
  foreach {kind delay} {setup max hold min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      set pin [get_property $end endpoint]
      set start [get_full_name [get_property $end startpoint]]
      puts $output [format "%s %s %.2f %s" $kind [get_full_name $pin] [get_property $end slack] $start]
      incr count
    }
  }
  close $output
  if {$count == 0} {
    puts "endpoints: FAIL no timed endpoint"
    exit 1
  }
  puts "endpoints: $corner [file tail $::env(CHECK_SDC)] $count path ends: complete"
  exit 0
}

# Cells and nets on the worst paths into the named endpoints
set handle [open $::env(CHECK_ENDPOINTS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach line $names {
  if {$line eq ""} {
    continue
  }
  lassign $line kind name
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    puts $output "$kind $name missing"
    continue
  }
  set ends [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1]
  set parts {}
  foreach end $ends {
    # Clock arrivals at the capturing and the launching register, since the path's points begin after them
    set arrival [expr {$kind eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
    set clock_pin [get_property $end endpoint_clock_pin]
    if {$clock_pin ne ""} {
      lappend parts [format "capture:%.2f" [get_property $clock_pin $arrival]]
    }
    set start [get_property $end startpoint]
    if {![get_property $start is_port]} {
      set launch [get_pins -quiet "[get_full_name [get_cells -of_objects $start]]/CLK [get_full_name [get_cells -of_objects $start]]/clk"]
      if {[llength $launch]} {
        lappend parts [format "launch:%.2f" [get_property [lindex $launch 0] $arrival]]
      }
    }
    foreach point [get_property $end points] {
      set point_pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $point_pin]
      if {[llength $net]} {
        lappend parts "net:[get_full_name $net]"
      }
      if {![get_property $point_pin is_port]} {
        lappend parts "cell:[get_full_name [get_cells -of_objects $point_pin]]"
      }
    }
  }
  puts $output [join [concat $kind $name [lsort -unique $parts]] " "]
}
close $output
puts "endpoints: $corner [file tail $::env(CHECK_SDC)] [llength $names] paths: complete"
