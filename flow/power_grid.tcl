# Power grid: M1 and M2 rails, M5 to M9 straps, a macro grid on M5, the supply pins on M9

source [file join [file dirname [info script]] load.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The rails are doubled on M2 so that the via stack to M5 lands on a wire of each layer.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_top_width -pitch $strap_top_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $strap_top_width -pitch $strap_top_pitch -offset 2.0

# Rail ends beside the SRAMs
# Rows stop at each macro's halo, and the rails beyond the last regular M5 strap were fed from one side
# alone. Clock root buffers on such an end beside u_wgt_b0 set the worst static drop of run signoff-2, so
# every side of a macro that faces rows gets a strap of each net over the last micron of its rails.
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set regular_straps {}
set strap_net VSS
for {set x [expr {$core_x0 + $strap_m5_offset}]} {$x < $core_x1} {set x [expr {$x + $strap_m5_pitch / 2.0}]} {
  lappend regular_straps [list $x $strap_net]
  set strap_net [expr {$strap_net eq "VSS" ? "VDD" : "VSS"}]
}

proc rail_end_straps {rail_end inward} {
  upvar regular_straps regular_straps
  upvar rail_end_clearance clearance
  upvar rail_end_positions positions
  set covered {}
  set nearby {}
  foreach strap $regular_straps {
    lassign $strap x net
    set depth [expr {($x - $rail_end) * $inward}]
    if {$depth > 0 && $depth < [lindex $positions end]} {
      lappend covered $net
    }
    if {abs($depth) < [lindex $positions end] + $clearance} {
      lappend nearby $x
    }
  }
  set added {}
  foreach net {VSS VDD} {
    if {$net in $covered} {
      continue
    }
    foreach depth $positions {
      set x [expr {$rail_end + $inward * $depth}]
      set clear 1
      foreach other [concat $nearby [lmap strap $added {lindex $strap 0}]] {
        if {abs($other - $x) < $clearance} {
          set clear 0
        }
      }
      if {$clear} {
        lappend added [list $x $net]
        break
      }
    }
  }
  return $added
}

set rail_end_positions {0.25 0.6 0.95}
set rail_end_clearance 0.3
set rail_end_extra {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west_end ""
  set east_end ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$row_box xMax] <= [$box xMin] && ($west_end eq "" || [$row_box xMax] > $west_end)} {
      set west_end [$row_box xMax]
    }
    if {[$row_box xMin] >= [$box xMax] && ($east_end eq "" || [$row_box xMin] < $east_end)} {
      set east_end [$row_box xMin]
    }
  }
  if {$west_end ne "" && [$box xMin] - $west_end < 2 * $macro_halo * $dbu} {
    lappend rail_end_extra {*}[rail_end_straps [expr {$west_end / double($dbu)}] -1]
  }
  if {$east_end ne "" && $east_end - [$box xMax] < 2 * $macro_halo * $dbu} {
    lappend rail_end_extra {*}[rail_end_straps [expr {$east_end / double($dbu)}] 1]
  }
}
foreach strap [lsort -unique $rail_end_extra] {
  lassign $strap x net
  add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch [expr {$core_x1 - $core_x0}] \
    -offset [expr {$x - $core_x0}] -number_of_straps 1 -nets $net
}
puts "power_grid: [llength [lsort -unique $rail_end_extra]] M5 straps at rail ends beside the macros: [lsort -real -index 0 -unique $rail_end_extra]"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 and V8 cuts closer than the kit's spacing rules allow, so their pitch is given here.
# A stack from M6 straight to M9 also left M7 landings wider than M7 may be, so M7 has straps of its own.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macros' supply pins run on M4, so M5 straps cross them and meet the core's M6 straps above.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x64} -halo $macro_grid_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Connectivity
# M8 and M9 carry no resistance in the kit's estimates, and the grid check needs one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUTPUT)
