# Floorplan of the tall layout: outline, SRAM placement, keep-outs, taps and pins

source [file join [file dirname [info script]] load.tcl]

# Outline
set site_width 0.054
set row_height 0.27
lassign $frozen_core core_width core_height
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
source $::env(TRACKS_SCRIPT)

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, height to width %.3f, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAMs
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc on_sites {value} {
  return [expr {round($value / $::site_width) * $::site_width}]
}

proc on_rows {value} {
  return [expr {ceil($value / $::row_height - 1e-6) * $::row_height}]
}

set weight_master [[ord::get_db] findMaster fakeram7_256x256]
set weight_width [expr {double([$weight_master getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]
set history_master [[ord::get_db] findMaster fakeram_256x64]
set history_width [expr {double([$history_master getWidth]) / $dbu}]
set history_height [expr {double([$history_master getHeight]) / $dbu}]

# Weight stack in the south-east corner: two columns facing one channel, bank B below bank A
set east_x [expr {$core_lx + floor(($core_width - $weight_width) / $site_width) * $site_width}]
set west_x [on_sites [expr {$east_x - $weight_channel - $weight_width}]]
set upper_y [expr {$core_ly + [on_rows [expr {$weight_height + $weight_pair_gap}]]}]
set stack_top [expr {$upper_y + $weight_height}]
if {$stack_top + 2 * $macro_halo > $core_uy || $west_x - 2 * $macro_halo - $history_width < $core_lx} {
  error "floorplan: a core of $core_width x $core_height um cannot hold the weight stack and the history column"
}
set weight_places [list \
  u_wgt_b0 $west_x $core_ly MY \
  u_wgt_b1 $east_x $core_ly R0 \
  u_wgt_a0 $west_x $upper_y MY \
  u_wgt_a1 $east_x $upper_y R0]
foreach {name x y orientation} $weight_places {
  set inst [find_macro fakeram7_256x256 "*$name*"]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# History column, from u_hist_0 at the bottom, with its pins towards the lanes: at the west edge facing
# east, or against the weight stack facing west
switch -- $history_column {
  west {
    set history_x $core_lx
    set history_orientation MY
    set lane_lx [expr {$history_x + $history_width + $macro_halo}]
    set lane_ux [expr {$west_x - $macro_halo}]
  }
  stack {
    set history_x [on_sites [expr {$west_x - 2 * $macro_halo - $history_width}]]
    set history_orientation R0
    set lane_lx $core_lx
    set lane_ux [expr {$history_x - $macro_halo}]
  }
  default {
    error "floorplan: no history column at $history_column"
  }
}
set history_pitch [on_rows $history_height]
foreach index {0 1 2 3} {
  set inst [find_macro fakeram_256x64 "*u_hist_$index*"]
  place_macro -macro_name [$inst getName] -location [list $history_x [expr {$core_ly + $index * $history_pitch}]] \
    -orientation $history_orientation
}
set history_top [expr {$core_ly + 3 * $history_pitch + $history_height}]
set strip_ly [expr {max($stack_top, $history_top) + $macro_halo}]
puts [format "floorplan: lane strip %.2f to %.2f um wide %.2f, control strip %.2f to %.2f tall %.2f, weight channel %.2f" \
  $lane_lx $lane_ux [expr {$lane_ux - $lane_lx}] $strip_ly $core_uy [expr {$core_uy - $strip_ly}] $weight_channel]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# A hard halo round every macro, and a soft blockage at the open north end of the weight channel.
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

set halo [um $macro_halo]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

set west [[find_macro fakeram7_256x256 "*u_wgt_a0*"] getBBox]
set east [[find_macro fakeram7_256x256 "*u_wgt_a1*"] getBBox]
set mouth [odb::dbBlockage_create $block [$west xMax] [expr {[$west yMax] - [um $channel_mouth]}] [$east xMin] [$west yMax]]
$mouth setSoft

# Spans of the edges
set control_middle [expr {($strip_ly + $core_uy) / 2.0}]
set lane_middle [expr {($lane_lx + $lane_ux) / 2.0}]
set core_middle [expr {($core_ly + $core_uy) / 2.0}]

# Port registers
# Each stream's port registers stand in a small region at their pins, so that every data port has its first
# or last register within about 20 um of its pin. The FIFOs behind them stay free.
set region_middle [dict create wgt $control_middle mel $lane_middle pcm $lane_middle]
foreach {stream edge depth length patterns} $port_register_regions {
  set middle [dict get $region_middle $stream]
  set low [expr {$middle - $length / 2.0}]
  set high [expr {$middle + $length / 2.0}]
  switch -- $edge {
    left {
      set box [list $core_lx $low [expr {$core_lx + $depth}] $high]
    }
    right {
      set box [list [expr {$core_ux - $depth}] $low $core_ux $high]
    }
    top {
      set box [list $low [expr {$core_uy - $depth}] $high $core_uy]
    }
    bottom {
      set box [list $low $core_ly $high [expr {$core_ly + $depth}]]
    }
  }
  set region [odb::dbRegion_create $block ${stream}_port]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  odb::dbGroup_create $region ${stream}_port
  puts "floorplan: port registers of $stream in [format {%.2f %.2f %.2f %.2f} {*}$box]"
}

# Taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# Every interface takes one span of its edge, its ports one after another at the pin pitch, on tracks of the
# edge's pin layer. A bus is listed from bit 0. The clock and reset sit at the middle of the west edge, the
# scan inputs below them and the scan outputs above.
proc interface_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^[string map {[ \\\\[ ] \\\\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
        lappend bits $bit
      }
    }
    if {[llength $bits]} {
      foreach bit [lsort -integer $bits] {
        lappend ports "$name\[$bit\]"
      }
    } elseif {[[ord::get_db_block] findBTerm $name] ne "NULL"} {
      lappend ports $name
    } else {
      error "floorplan: no port or bus $name"
    }
  }
  return $ports
}

set track_offset 0.012
set track_pitch 0.048
proc on_track {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

set placed {}
set spans {}
foreach {interface edge centre names} $pin_interfaces {
  set ports [interface_ports $names]
  set length [expr {([llength $ports] - 1) * $pin_pitch}]
  switch -- $centre {
    control_strip { set middle $control_middle }
    lane_strip - mel_region { set middle $lane_middle }
    apb_span {
      set mel_end [expr {[lindex [dict get $spans mel] 1] + $pin_gap}]
      set middle [expr {$mel_end + $length / 2.0}]
    }
    core_middle { set middle $core_middle }
    below_clock { set middle [expr {[lindex [dict get $spans clock] 0] - $pin_gap - $length / 2.0}] }
    above_clock { set middle [expr {[lindex [dict get $spans clock] 1] + $pin_gap + $length / 2.0}] }
    default { error "floorplan: no span $centre" }
  }
  set first [on_track [expr {$middle - $length / 2.0}]]
  set position $first
  foreach name $ports {
    switch -- $edge {
      left - right {
        set x [expr {$edge eq "left" ? $pin_depth / 2.0 : $die_width - $pin_depth / 2.0}]
        place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $position] -pin_size [list $pin_depth $pin_width]
      }
      top - bottom {
        set y [expr {$edge eq "bottom" ? $pin_depth / 2.0 : $die_height - $pin_depth / 2.0}]
        place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $y] -pin_size [list $pin_width $pin_depth]
      }
    }
    lappend placed $name
    set last $position
    set position [expr {$position + $pin_pitch}]
  }
  dict set spans $interface [list $first $last]
  puts [format "floorplan: %d pins of %s on the %s edge from %.3f to %.3f um" [llength $ports] $interface $edge $first $last]
}

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set missing [lmap name $signal_ports { if {$name in $placed} continue; set name }]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "floorplan: pins without a place: $missing, or placed twice"
}
puts "floorplan: [llength $placed] pins placed by interface"

write_db $::env(STAGE_OUTPUT)
