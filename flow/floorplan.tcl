# Floorplan: outline, SRAM placement, keep-outs, taps and pins

source [file join [file dirname [info script]] load.tcl]

# Outline
# The core holds cells and macros at the starting utilisation, and the die keeps the aspect ratio.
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

set site_width 0.054
set row_height 0.27

if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) * 100.0 / $core_utilization}]
  set margin $core_margin
  set aspect $die_aspect
  set sum [expr {2.0 * $margin * ($aspect + 1)}]
  set die_height [expr {($sum + sqrt($sum * $sum - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
  set core_width [expr {$aspect * $die_height - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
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
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilisation %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAMs
# Macros are found by master and by the instance name of their wrapper, wherever the wrapper sits.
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

set weight_master [[ord::get_db] findMaster fakeram7_256x256]
set weight_width [expr {double([$weight_master getWidth]) / $dbu}]
set weight_height [expr {double([$weight_master getHeight]) / $dbu}]
set history_master [[ord::get_db] findMaster fakeram_256x64]
set history_width [expr {double([$history_master getWidth]) / $dbu}]
set history_height [expr {double([$history_master getHeight]) / $dbu}]

set weight_span [expr {4 * $weight_width + 2 * $weight_channel + 2 * $macro_halo}]
set band_height [expr {$weight_height + $history_height + 2 * $macro_halo}]
if {$core_width < $weight_span || $core_height < $band_height} {
  error "floorplan: a core of $core_width x $core_height um cannot hold the SRAM bands ($weight_span x $band_height um)"
}

# Weight banks along the north edge, each pair facing its own channel
set weight_y [expr {$core_ly + floor(($core_height - $weight_height) / $row_height) * $row_height}]
set east_x [expr {$core_lx + floor(($core_width - $weight_width) / $site_width) * $site_width}]
set weight_places [list \
  u_wgt_a0 $core_lx MY \
  u_wgt_a1 [expr {$core_lx + $weight_width + $weight_channel}] R0 \
  u_wgt_b0 [expr {$east_x - $weight_channel - $weight_width}] MY \
  u_wgt_b1 $east_x R0]
foreach {name x orientation} $weight_places {
  set inst [find_macro fakeram7_256x256 "*$name*"]
  place_macro -macro_name [$inst getName] -location [list $x $weight_y] -orientation $orientation
}

# History SRAMs along the south edge, two facing pairs around the centre
set history_span [expr {4 * $history_width + 2 * $history_channel + $history_pair_gap}]
set history_x [expr {$core_lx + round(($core_width - $history_span) / 2.0 / $site_width) * $site_width}]
set history_pitch [expr {2 * $history_width + $history_channel + $history_pair_gap}]
foreach pair {0 1} {
  set x [expr {$history_x + $pair * $history_pitch}]
  set west [find_macro fakeram_256x64 "*u_hist_[expr {2 * $pair}]*"]
  set east [find_macro fakeram_256x64 "*u_hist_[expr {2 * $pair + 1}]*"]
  place_macro -macro_name [$west getName] -location [list $x $core_ly] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $history_width + $history_channel}] $core_ly] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# A hard halo round every macro, and soft blockages at the open end of each channel.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

set mouth_depth $channel_mouth
foreach {west_name east_name} {u_wgt_a0 u_wgt_a1 u_wgt_b0 u_wgt_b1} {
  set west [[find_macro fakeram7_256x256 "*$west_name*"] getBBox]
  set east [[find_macro fakeram7_256x256 "*$east_name*"] getBBox]
  set mouth [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [expr {[$west yMin] + [um $mouth_depth]}]]
  $mouth setSoft
}
foreach {west_name east_name} {u_hist_0 u_hist_1 u_hist_2 u_hist_3} {
  set west [[find_macro fakeram_256x64 "*$west_name*"] getBBox]
  set east [[find_macro fakeram_256x64 "*$east_name*"] getBBox]
  set mouth [odb::dbBlockage_create $block [$west xMax] [expr {[$west yMax] - [um $mouth_depth]}] [$east xMin] [$west yMax]]
  $mouth setSoft
}

# Port registers
# Each stream's port registers stand in a small region at their pins, so that every data port has its first
# or last register within about 20 um of its pin. Left alone, the placer pulls the PCM output registers
# about 190 um west towards the scheduler. The FIFOs behind them stay free. Global placement fills the
# regions, after the scan swap has made the flops anew.
set north_west [expr {$core_lx + 2 * $weight_width + $weight_channel + $macro_halo}]
set north_east [expr {$east_x - $weight_channel - $weight_width - $macro_halo}]
foreach {stream edge depth length patterns} $port_register_regions {
  switch -- $edge {
    left - right {
      set middle [expr {($core_ly + $weight_y - $macro_halo) / 2.0}]
    }
    top {
      set middle [expr {($north_west + $north_east) / 2.0}]
    }
    default {
      error "floorplan: no port register region on the $edge edge"
    }
  }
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
# Every signal pin takes the layer and shape that release 1.7's abstract gives it, so that a chip built
# for release 1.7 meets the same pins. Release 1.7 kept the edge and order of release 1.5's pins.
source [file join [file dirname [info script]] $pin_places_file]
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
if {[llength $signal_ports] != [dict size $pin_places]} {
  error "floorplan: the netlist has [llength $signal_ports] signal ports, and [dict size $pin_places] pins have places"
}
foreach name $signal_ports {
  if {![dict exists $pin_places $name]} {
    error "floorplan: port $name has no place"
  }
  lassign [dict get $pin_places $name] layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
puts "floorplan: [llength $signal_ports] pins placed as release 1.7 has them"

write_db $::env(STAGE_OUTPUT)
