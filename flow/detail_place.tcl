# Port buffers, design repair and detailed placement

source [file join [file dirname [info script]] load.tcl]

# Repair
# scan_en already has its own tree, and buffer_ports passes over it because of the case analysis.
buffer_ports
estimate_parasitics -placement
repair_design

# Port buffers
# A port's buffer joins the region of the registers that it serves, so that it stands between them and the
# pins. Left outside, it was legalised below the region, and every data bit ran through the region twice.
foreach {stream edge depth length patterns} $port_register_regions {
  set group [$block findGroup ${stream}_port]
  set joined 0
  foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} continue
    foreach iterm [$port_net getITerms] {
      set buffer [$iterm getInst]
      if {[$buffer getGroup] ne "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} continue
      set serves 0
      foreach pin [$buffer getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq [$port_net getName]} continue
        foreach other [$net getITerms] {
          set member [[$other getInst] getGroup]
          if {$member ne "NULL" && [$member getName] eq [$group getName]} {
            set serves 1
          }
        }
      }
      if {$serves} {
        $group addInst $buffer
        incr joined
      }
    }
  }
  puts "detail_place: $joined port buffers join the port registers of $stream"
}

# Legalisation
detailed_placement
improve_placement
check_placement -verbose

# Port register regions
# The port registers are placed, so their regions go. Kept, they would also take every repair and hold
# buffer that a later stage puts beside a member, in regions sized for the registers alone, and the router's
# tightest area is already at the weight region. A DEF read back also lists a group's members in another
# order, so an ECO on this layout could not give its DEF again.
set regions 0
foreach {stream edge depth length patterns} $port_register_regions {
  set group [$block findGroup ${stream}_port]
  if {$group eq "NULL"} {
    error "detail_place: no port register region for $stream"
  }
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  incr regions
}
puts "detail_place: $regions port register regions removed, their registers placed"

# Timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_db $::env(STAGE_OUTPUT)
