# Global placement, timing driven

source [file join [file dirname [info script]] load.tcl]

# Port registers into the regions that the floorplan made for them
foreach {stream edge depth length patterns} $port_register_regions {
  set group [$block findGroup ${stream}_port]
  if {$group eq "NULL"} {
    error "global_place: the floorplan has no port register region for $stream"
  }
  foreach pattern $patterns {
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    if {!$members} {
      error "global_place: no register matches $pattern"
    }
  }

  # The gate in front of each register, its load multiplexer mostly, joins it. Left outside, every bit
  # crossed the region's edge twice more, and the weight region's edge ran short of vertical tracks.
  set gates 0
  foreach inst [$group getInsts] {
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    foreach iterm [[$d getNet] getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      if {[$driver getGroup] ne "NULL"} continue
      $group addInst $driver
      incr gates
    }
  }
  puts "global_place: $gates gates in front of the port registers of $stream join them"
  puts "global_place: [llength [$group getInsts]] port registers of $stream in their region"
}

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(STAGE_OUTPUT)
