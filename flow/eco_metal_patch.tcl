# Metal-only ECO on the routed database: the patch's gates and registers on free spares, revision bits moved
# between their tie cells. No cell is added, removed, moved or resized. Every net whose pins change loses its wires, and
# the routing stage routes exactly those nets again.

source [file join [file dirname [info script]] load_corners.tcl]
set out_dir [file dirname $::env(STAGE_OUTPUT)]
set prefix $::env(ECO_PREFIX)
source $::env(ECO_PATCH)

set start_cells [llength [$block getInsts]]
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] 1
  }
}

# Spares, revision cells and tie nets are marked dont_touch, which refuses every edit: the mark is lifted
# around each connection and set again.
proc held_edit {iterm net} {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set marks {}
  foreach object [list $inst $old_net $net] {
    if {$object ne "NULL" && $object ne "" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marks $object
    }
  }
  if {$old_net ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach object $marks {
    $object setDoNotTouch 1
  }
}

proc um {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_metal_patch: no instance $inst_name in the base layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal_patch: $inst_name has no pin $pin"
  }
  return $iterm
}

# Revision bits
# The bit's net leaves one tie cell of its pair for the other, and the other cell's open net changes places
# with it.
set revision_report {}
foreach move [dict get $patch revision] {
  lassign [dict get $move from] from_inst from_pin
  lassign [dict get $move to] to_inst to_pin
  set from [find_iterm $from_inst $from_pin]
  set to [find_iterm $to_inst $to_pin]
  set net [$from getNet]
  set open_net [$to getNet]
  if {$net eq "NULL"} {
    error "eco_metal_patch: $from_inst/$from_pin drives no net"
  }
  if {$open_net ne "NULL" && [llength [$open_net getITerms]] != 1} {
    error "eco_metal_patch: $to_inst/$to_pin drives [$open_net getName], which has other pins"
  }
  held_edit $from ""
  held_edit $to $net
  if {$open_net ne "NULL"} {
    held_edit $from $open_net
    touch $open_net
  }
  touch $net
  lappend revision_report [list [$net getName] $from_inst $to_inst]
  puts "eco_metal_patch: revision net [$net getName] moves from $from_inst to $to_inst"
}

# Free spares
# A spare is free while every input is on its cluster's tie net and its output is open.
proc cluster_of {name} {
  if {![regexp {^(spare_.*_[0-9]+)_[0-9]+$} $name -> cluster]} {
    return ""
  }
  return $cluster
}

proc free_spare {inst} {
  set cluster [cluster_of [$inst getName]]
  if {$cluster eq "" || ![$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || [$net getName] ne "${cluster}_tied"} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
  }
  return 1
}

set spares_by_master [dict create]
foreach inst [$block getInsts] {
  if {[free_spare $inst]} {
    dict lappend spares_by_master [[$inst getMaster] getName] $inst
  }
}

# Pins that a patch net will reach, for the choice of spares and the report
proc net_points {net skip} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} continue
    lappend points [center [$iterm getInst]]
  }
  return $points
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Added registers
# Each new register goes onto the free spare flop nearest to the median of the pins that it will meet
# (the loads of the points that read it and the drivers of its D logic), within reach of the points' pins.
# Its D logic follows on spare gates, inputs first, each near its inputs and the flop. A patch net longer
# than the reach gets spare inverter pairs as repeaters. The clock pin joins the nearest leaf net of the
# register's clock, and the flop joins the nearest link of a scan chain of the core clock.
set reach [expr {round($spare_reach * $dbu)}]
set used_report {}
set register_cells {}
set patch_nets [dict create]
set register_report {}
set relay_report {}
set relay_count 0

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [expr {double(max(1, [llength $points]))}]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc nearest_pin {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [manhattan [center [$iterm getInst]] $point]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set distance [manhattan [list [$box xMin] [$box yMin]] $point]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# The net of an old netlist's driver. An input port is read behind its port buffer, as every other reader
# reads it.
proc driver_net {source} {
  lassign $source inst_name pin
  if {$inst_name eq "port"} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco_metal_patch: no port $pin in the base layout"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$buffer ne "" && [regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          return [$iterm getNet]
        }
      }
    }
    error "eco_metal_patch: port $pin has no port buffer to read behind"
  }
  set net [[find_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_metal_patch: $inst_name/$pin drives no net"
  }
  return $net
}

proc net_anchor {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# The free spare of a master nearest to goal whose distance to each input (a net, or a point) is within reach
proc pick_spare {master goal inputs} {
  set best ""
  set best_distance 0
  if {![dict exists $::spares_by_master $master]} {
    return ""
  }
  foreach spare [dict get $::spares_by_master $master] {
    set here [center $spare]
    set far 0
    foreach input $inputs {
      if {[llength $input] == 2} {
        set far [expr {max($far, [manhattan $here $input])}]
      } else {
        set far [expr {max($far, [nearest_pin $input $here])}]
      }
    }
    if {$far > $::reach} continue
    set distance [manhattan $here $goal]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  return $best
}

proc take_spare {spare} {
  set master [[$spare getMaster] getName]
  dict set ::spares_by_master $master [lsearch -inline -all -not -exact [dict get $::spares_by_master $master] $spare]
}

proc tie_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# A repeater of two spare inverters that brings net from point from within reach of point to: the pair stands
# as far along the way as the reach allows
proc relay {net from to} {
  set length [manhattan $from $to]
  set step [expr {min(1.0, 0.9 * $::reach / max(1, $length))}]
  set goal [list [expr {round([lindex $from 0] + $step * ([lindex $to 0] - [lindex $from 0]))}] \
    [expr {round([lindex $from 1] + $step * ([lindex $to 1] - [lindex $from 1]))}]]
  set first [pick_spare $::relay_master $goal [list $from]]
  if {$first eq ""} {
    error "eco_metal_patch: no free $::relay_master within $::spare_reach um of [format %.1f [um [lindex $from 0]]],\
      [format %.1f [um [lindex $from 1]]] for a repeater of [$net getName]"
  }
  take_spare $first
  set second [pick_spare $::relay_master [center $first] [list [center $first]]]
  if {$second eq ""} {
    error "eco_metal_patch: no second free $::relay_master near [$first getName] for a repeater of [$net getName]"
  }
  take_spare $second
  set middle [odb::dbNet_create $::block "$::prefix[format relay%d_a $::relay_count]"]
  set out [odb::dbNet_create $::block "$::prefix[format relay%d_y $::relay_count]"]
  incr ::relay_count
  foreach object [list $middle $out] {
    $object setSigType SIGNAL
    touch $object
  }
  foreach {inst input output} [list $first $net $middle $second $middle $out] {
    touch [tie_net_of $inst]
    held_edit [$inst findITerm A] $input
    held_edit [$inst findITerm Y] $output
  }
  lappend ::relay_report [list [$first getName] [$second getName] [$net getName] [$out getName] \
    [format %.1f [um [manhattan $from [center $first]]]]]
  foreach inst [list $first $second] input [list [$net getName] [$middle getName]] output [list [$middle getName] [$out getName]] {
    lappend ::used_report [list [$inst getName] $::relay_master [cluster_of [$inst getName]] "${output}_driver" \
      [format %.1f [um [manhattan $goal [center $inst]]]] [format %.1f [um [manhattan $from [center $inst]]]]]
    lappend ::register_cells [list [$inst getName] $::relay_master [cluster_of [$inst getName]] "A=$input" "Y=$output"]
  }
  puts "eco_metal_patch: repeater [$first getName] and [$second getName] on [$net getName]"
  return [list $out [center $second]]
}

# Leaf nets of a clock: nets below its root through buffers and inverters, which reach a register's clock
# pin; clock gates end the walk, since their registers have a clock of their own
proc clock_leaves {root} {
  set leaves {}
  set stack [list $root]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      if {[$master isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[string match "ICG*" [$master getName]]} continue
        incr sinks
      } elseif {[llength $outputs] == 1 && [llength [$inst getITerms]] <= 4 && [[lindex $outputs 0] getNet] ne "NULL"} {
        lappend stack [[lindex $outputs 0] getNet]
      }
    }
    if {$sinks > 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Nets that carry the scan enable: the port's net and the buffers' outputs below it
proc enable_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![string match "BUF*" [$master getName]] && ![string match "HB*" [$master getName]]} continue
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend nets [$term getNet]
        }
      }
    }
  }
  return $nets
}

# Scan links: a flop whose scan input comes straight from another flop's output. A chain is found from a
# flop back to its scan input port, through buffers, and forward to its scan output port.
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL" && [cluster_of [$inst getName]] eq ""}]
}

proc scan_links {} {
  set links {}
  foreach inst [$::block getInsts] {
    if {![is_scan_flop $inst]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_scan_flop [$driver getInst]]} continue
    lappend links [list [$driver getInst] $inst]
  }
  return $links
}

# The chain and the position of a flop in it (1 for the first), counted back to the scan input port
proc chain_position {inst} {
  set position 1
  set net [[$inst findITerm SI] getNet]
  for {set steps 0} {$steps < 100000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        return [list $chain $position]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      incr position
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[lindex [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet]
    }
  }
  return [list -1 0]
}

# Flops after a flop in its chain, up to the scan output port
proc chain_rest {inst} {
  set count 0
  set net [[$inst findITerm QN] getNet]
  for {set steps 0} {$steps < 100000} {incr steps} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next ne ""} {
      incr count
      set net [[$next findITerm QN] getNet]
      continue
    }
    set buffered ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
        set buffered [[lindex [lmap term [[$iterm getInst] getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
      }
    }
    if {$buffered eq ""} break
    set net $buffered
  }
  return $count
}

set relay_master $eco_relay_master
if {![dict exists $patch registers]} {
  dict set patch registers {}
}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set q_name [dict get $register q_net]
  set d_name [dict get $register d_net]

  # Pins that the output will meet: the points that read it, their drivers and loads
  set anchors {}
  foreach point [dict get $patch points] {
    set reads 0
    foreach cell [dict get $point cells] {
      if {[lsearch -exact [dict values [dict get $cell pins]] $q_name] >= 0} {
        set reads 1
      }
    }
    if {!$reads} continue
    lassign [dict get $point driver] driver_inst driver_pin
    set driver [find_iterm $driver_inst $driver_pin]
    lappend anchors [center [$driver getInst]] {*}[net_points [$driver getNet] [$driver getInst]]
  }
  set leaf_points {}
  dict for {net source} [dict get $register drivers] {
    lappend leaf_points [net_anchor [driver_net $source]]
  }
  set everything [concat $anchors $leaf_points]
  if {[llength $everything] == 0} {
    error "eco_metal_patch: $name neither drives nor reads a net of the base layout"
  }
  set goal [list [median [lmap point $everything { lindex $point 0 }]] [median [lmap point $everything { lindex $point 1 }]]]
  # Within reach of what the register drives, or of what it reads when nothing reads it yet
  set flop [pick_spare [dict get $register master] $goal [expr {[llength $anchors] > 0 ? $anchors : $leaf_points}]]
  if {$flop eq ""} {
    error "eco_metal_patch: no free [dict get $register master] within $spare_reach um of the pins that $name\
      meets (centre [format %.1f [um [lindex $goal 0]]], [format %.1f [um [lindex $goal 1]]]); a metal-only change\
      never adds a cell"
  }
  take_spare $flop
  set flop_place [center $flop]
  set q_net [odb::dbNet_create $block $q_name]
  set d_net [odb::dbNet_create $block $d_name]
  foreach object [list $q_net $d_net] {
    $object setSigType SIGNAL
    touch $object
    dict set patch_nets [$object getName] $object
  }
  touch [tie_net_of $flop]
  held_edit [$flop findITerm [dict get $register q_pin]] $q_net
  held_edit [$flop findITerm D] $d_net
  set clock [dict get $register clock]
  # In the logic netlist the flop stands as the new netlist's register, as every scan flop of the base
  # stands there as its flop before scan
  lappend register_cells [list $name [dict get $register register_master] [cluster_of [$flop getName]] \
    "[dict get $register q_pin]=$q_name" "D=$d_name" \
    "CLK=[expr {[dict exists $clock port] ? "port:[dict get $clock port]" : "pin:[dict get $clock gate]/[dict get $clock pin]"}]"]
  set far 0
  foreach anchor $anchors {
    set far [expr {max($far, [manhattan $flop_place $anchor])}]
  }
  lappend used_report [list [$flop getName] [dict get $register master] [cluster_of [$flop getName]] $name \
    [format %.1f [um [manhattan $flop_place $goal]]] [format %.1f [um $far]]]
  puts "eco_metal_patch: $name on [$flop getName] ([cluster_of [$flop getName]]), [format %.1f [um $far]] um to\
    the farthest pin that it drives"

  # Clock
  set clock [dict get $register clock]
  if {[dict exists $clock port]} {
    set root [[$block findBTerm [dict get $clock port]] getNet]
    set clock_name "port [dict get $clock port]"
  } else {
    set root [[find_iterm [dict get $clock gate] [dict get $clock pin]] getNet]
    set clock_name "gate [dict get $clock gate]"
  }
  set leaf ""
  foreach net [clock_leaves $root] {
    set distance [nearest_pin $net $flop_place]
    if {$leaf eq "" || $distance < $leaf_distance} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if {$leaf eq "" || $leaf_distance > round($eco_clock_reach * $dbu)} {
    error "eco_metal_patch: no leaf net of the clock ($clock_name) within $eco_clock_reach um of [$flop getName]"
  }
  set sinks_before [clock_sinks $leaf]
  held_edit [$flop findITerm CLK] $leaf
  touch $leaf
  set clock_row [list [$leaf getName] $sinks_before [clock_sinks $leaf] [format %.1f [um $leaf_distance]]]
  puts "eco_metal_patch: [$flop getName] clock on [$leaf getName] ([format %.1f [um $leaf_distance]] um),\
    $sinks_before sinks before and [clock_sinks $leaf] after"

  # Scan: the nearest link of a core-clock chain between two flops, and the nearest scan enable net
  set candidates {}
  foreach link [scan_links] {
    lassign $link before after
    set cost [expr {[manhattan [center $before] $flop_place] + [manhattan $flop_place [center $after]] \
      - [manhattan [center $before] [center $after]]}]
    lappend candidates [list $cost $before $after]
  }
  set chain_row [list none 0 0 none none none 0]
  set joined 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost before after
    if {$cost > $reach} break
    lassign [chain_position $after] chain position
    if {$chain < 0 || $chain >= $scan_chains_core} continue
    set length [expr {$position + [chain_rest $after]}]
    set link_net [[$after findITerm SI] getNet]
    held_edit [$after findITerm SI] $q_net
    held_edit [$flop findITerm SI] $link_net
    touch $link_net
    set enable ""
    foreach net [enable_nets [[$block findBTerm scan_en] getNet]] {
      set distance [nearest_pin $net $flop_place]
      if {$enable eq "" || $distance < $enable_distance} {
        set enable $net
        set enable_distance $distance
      }
    }
    held_edit [$flop findITerm SE] $enable
    touch $enable
    set chain_row [list $chain $position [expr {$length + 1}] [$before getName] [$after getName] \
      [$enable getName] [format %.1f [um $enable_distance]]]
    puts "eco_metal_patch: [$flop getName] joins scan chain $chain at position $position of\
      [expr {$length + 1}], between [$before getName] and [$after getName], scan enable on [$enable getName]\
      ([format %.1f [um $enable_distance]] um)"
    set joined 1
    break
  }
  if {!$joined} {
    puts "eco_metal_patch: [$flop getName] joins no scan chain: no link of a core clock chain within $spare_reach um"
  }

  # D logic, inputs first
  set cells [dict get $register cells]
  set placed [dict create]
  set places [dict create $q_name $flop_place]
  set outputs [dict create]
  foreach cell $cells {
    dict set outputs [dict get $cell pins Y] [dict get $cell name]
  }
  while {[dict size $placed] < [llength $cells]} {
    set progress 0
    foreach cell $cells {
      set cell_name [dict get $cell name]
      if {[dict exists $placed $cell_name]} continue
      set ready 1
      dict for {pin net_name} [dict get $cell pins] {
        if {$pin ne "Y" && [dict exists $outputs $net_name] && ![dict exists $places $net_name]} {
          set ready 0
        }
      }
      if {!$ready} continue
      set progress 1

      # Inputs: old nets by their pins, patch nets by their drivers' places, and the flop for its D. The
      # gate stands at the centre of its old inputs, the flop and the patch inputs within reach, and a patch
      # input farther away comes through repeaters, each pair as far along as the reach allows.
      set inputs {}
      set fixed {}
      set connections [dict create]
      dict for {pin net_name} [dict get $cell pins] {
        if {$pin eq "Y" || $net_name eq "${prefix}tied"} continue
        if {[dict exists $places $net_name]} {
          dict set connections $pin [list patch $net_name $net_name]
        } else {
          set net [driver_net [dict get $register drivers $net_name]]
          dict set connections $pin [list old $net $net_name]
          lappend inputs $net
          lappend fixed [net_anchor $net]
        }
      }
      set output_name [dict get $cell pins Y]
      if {$output_name eq $d_name} {
        lappend fixed $flop_place
      }
      set near {}
      set all {}
      dict for {pin connection} $connections {
        lassign $connection kind net_name
        if {$kind ne "patch"} continue
        lappend all [dict get $places $net_name]
        if {[llength $fixed] == 0 || [manhattan [dict get $places $net_name] [centroid $fixed]] <= $reach} {
          lappend near [dict get $places $net_name]
        }
      }
      set goal [centroid [expr {[llength $fixed] + [llength $near] > 0 ? [concat $fixed $near] : $all}]]
      dict for {pin connection} $connections {
        lassign $connection kind net_name
        if {$kind ne "patch"} continue
        if {![dict exists $patch_nets $net_name]} {
          error "eco_metal_patch: patch net $net_name has no net yet"
        }
        set net [dict get $patch_nets $net_name]
        set from [dict get $places $net_name]
        while {[manhattan $from $goal] > 0.75 * $reach} {
          lassign [relay $net $from $goal] net from
        }
        dict set connections $pin [list relayed $net [$net getName]]
        lappend inputs $from
      }
      if {$output_name eq $d_name} {
        lappend inputs $flop_place
      }
      set spare [pick_spare [dict get $cell master] $goal $inputs]
      if {$spare eq ""} {
        error "eco_metal_patch: no free [dict get $cell master] within $spare_reach um of every pin of $cell_name\
          (centre [format %.1f [um [lindex $goal 0]]], [format %.1f [um [lindex $goal 1]]]); a metal-only change never\
          adds a cell"
      }
      set far 0
      foreach input $inputs {
        if {[llength $input] == 2} {
          set far [expr {max($far, [manhattan [center $spare] $input])}]
        } else {
          set far [expr {max($far, [nearest_pin $input [center $spare]])}]
        }
      }
      take_spare $spare
      touch [tie_net_of $spare]
      set logic_pins {}
      dict for {pin connection} $connections {
        lassign $connection kind net logical
        if {$kind eq "patch"} {
          set net [dict get $patch_nets $net]
        }
        held_edit [$spare findITerm $pin] $net
        touch $net
        lappend logic_pins "$pin=$logical"
      }
      dict for {pin net_name} [dict get $cell pins] {
        if {$net_name eq "${prefix}tied"} {
          lappend logic_pins "$pin=$net_name"
        }
      }
      lappend logic_pins "Y=$output_name"
      lappend register_cells [list [$spare getName] [dict get $cell master] [cluster_of [$spare getName]] {*}$logic_pins]
      if {![dict exists $patch_nets $output_name]} {
        set net [odb::dbNet_create $block $output_name]
        $net setSigType SIGNAL
        dict set patch_nets $output_name $net
      }
      held_edit [$spare findITerm Y] [dict get $patch_nets $output_name]
      touch [dict get $patch_nets $output_name]
      dict set places $output_name [center $spare]
      dict set placed $cell_name 1
      lappend used_report [list [$spare getName] [dict get $cell master] [cluster_of [$spare getName]] $cell_name \
        [format %.1f [um [manhattan [center $spare] $goal]]] [format %.1f [um $far]]]
      puts "eco_metal_patch: $cell_name on [$spare getName] ([cluster_of [$spare getName]]),\
        [format %.1f [um $far]] um to its farthest input"
    }
    if {!$progress} {
      error "eco_metal_patch: the D logic of $name has a loop"
    }
  }
  if {[dict exists $places $d_name] && [manhattan [dict get $places $d_name] $flop_place] > $reach} {
    error "eco_metal_patch: the D logic of $name ends beyond reach of [$flop getName]"
  }
  # The flop takes the register's name, so that equivalence and a later change find the register by it.
  # A name is no mask data, and the cell stays where it was.
  set spare_name [$flop getName]
  set cluster [cluster_of $spare_name]
  $flop setDoNotTouch 0
  if {![$flop rename $name]} {
    error "eco_metal_patch: $spare_name can't take the name $name"
  }
  $flop setDoNotTouch 1
  puts "eco_metal_patch: $spare_name takes the name $name"
  lappend register_report [list $name $spare_name $cluster \
    [format %.1f [um [manhattan $flop_place $goal]]] {*}$clock_row {*}$chain_row]
}

# Patch
set cut_report {}
foreach point [dict get $patch points] {
  lassign [dict get $point driver] driver_inst driver_pin
  set driver [find_iterm $driver_inst $driver_pin]
  set root [$driver getNet]
  if {$root eq "NULL"} {
    error "eco_metal_patch: $driver_inst/$driver_pin drives no net"
  }
  set loads [net_points $root [$driver getInst]]

  # Nets of the patch by their netlist names, an added register's output among them
  set nets [dict merge $patch_nets [dict create [dict get $point net] $root]]
  set kept [odb::dbNet_create $block [dict get $point kept]]
  $kept setSigType SIGNAL
  held_edit $driver $kept
  dict set nets [dict get $point kept] $kept
  dict for {name source} [dict get $point drivers] {
    lassign $source inst_name pin
    set net [[find_iterm $inst_name $pin] getNet]
    if {$net eq "NULL"} {
      error "eco_metal_patch: $inst_name/$pin drives no net"
    }
    dict set nets $name $net
  }
  touch $root
  touch $kept

  # Each gate of the patch takes the free spare of its master nearest to the pins that it will reach
  foreach cell [dict get $point cells] {
    set master [dict get $cell master]
    set targets {}
    dict for {pin name} [dict get $cell pins] {
      if {[dict exists $nets $name] && $name ne [dict get $point net]} {
        lappend targets {*}[net_points [dict get $nets $name] NULL]
      }
    }
    if {[dict get $cell pins Y] eq [dict get $point net]} {
      lappend targets {*}$loads
    }
    set x 0
    set y 0
    foreach target $targets {
      incr x [lindex $target 0]
      incr y [lindex $target 1]
    }
    set goal [list [expr {$x / max(1, [llength $targets])}] [expr {$y / max(1, [llength $targets])}]]
    # Of the free spares that lie within reach of every such pin, the one nearest to their centre
    set best ""
    set best_distance 0
    if {[dict exists $spares_by_master $master]} {
      foreach spare [dict get $spares_by_master $master] {
        set far 0
        foreach target $targets {
          set far [expr {max($far, [manhattan [center $spare] $target])}]
        }
        if {$far > $reach} continue
        set distance [manhattan [center $spare] $goal]
        if {$best eq "" || $distance < $best_distance} {
          set best $spare
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      error "eco_metal_patch: no free $master within $spare_reach um of every pin of [dict get $cell name]\
        (centre [format %.1f [um [lindex $goal 0]]], [format %.1f [um [lindex $goal 1]]]); a metal-only change never adds a cell"
    }
    dict set spares_by_master $master [lsearch -inline -all -not -exact [dict get $spares_by_master $master] $best]

    # Inputs that the patch names leave the tie net; the rest stay tied low
    set tie_net ""
    dict for {pin name} [dict get $cell pins] {
      set iterm [$best findITerm $pin]
      if {$name eq "${prefix}tied"} continue
      if {![dict exists $nets $name]} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        dict set nets $name $net
      }
      if {[$iterm isInputSignal]} {
        set tie_net [$iterm getNet]
      }
      held_edit $iterm [dict get $nets $name]
      touch [dict get $nets $name]
    }
    if {$tie_net ne ""} {
      touch $tie_net
    }
    set far 0
    foreach target $targets {
      set far [expr {max($far, [manhattan [center $best] $target])}]
    }
    lappend used_report [list [$best getName] $master [cluster_of [$best getName]] [dict get $cell name] \
      [format %.1f [um $best_distance]] [format %.1f [um $far]]]
    puts "eco_metal_patch: [dict get $cell name] on [$best getName] ([cluster_of [$best getName]]),\
      [format %.1f [um $far]] um to its farthest pin"
  }

  # A driver that the patch no longer reads is cut: its output opens and its inputs go to the nearest
  # cluster's tie net, so it serves a later change as a spare.
  if {[llength [$kept getITerms]] == 1} {
    set inst [$driver getInst]
    held_edit $driver ""
    odb::dbNet_destroy $kept
    dict unset touched [dict get $point kept]
    set nearest ""
    foreach tie [$block getInsts] {
      if {[string match spare_*_tie [$tie getName]]} {
        set distance [manhattan [center $tie] [center $inst]]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $tie
          set nearest_distance $distance
        }
      }
    }
    set tie_net [[lindex [$nearest getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        touch [$iterm getNet]
        held_edit $iterm $tie_net
      }
    }
    touch $tie_net
    lappend cut_report [list [$inst getName] [[$inst getMaster] getName] [$tie_net getName]]
  }
}

# Hold on the new paths
# The endpoints behind the patch's own cells, and the scan inputs of its flops, are timed for hold at both
# corners with wires estimated from placement. One under the margin gets a pair of spare inverters ahead of
# its pin, up to three pairs, since a metal-only change has no delay cell to add.
proc patch_endpoints {} {
  set ends [dict create]
  set front {}
  foreach row $::used_report {
    set inst [$::block findInst [lindex $row 0]]
    if {$inst eq "NULL"} {
      set inst [$::block findInst [lindex $row 3]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
      if {[[$inst getMaster] isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
      }
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
            dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
          }
          continue
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set front $next
  }
  return $ends
}

proc worst_hold {pin_name} {
  set worst ""
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -to [get_pins $pin_name] -corner $corner -group_path_count 1 \
                    -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_margin_ps [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $eco_hold_margin}]
set hold_report {}
set hold_ends [patch_endpoints]
if {[dict size $hold_ends] > 0} {
  estimate_parasitics -placement
  set timed 0
  set worst_end ""
  dict for {end iterm} $hold_ends {
    set slack [worst_hold $end]
    if {$slack eq ""} continue
    incr timed
    if {$worst_end eq "" || $slack < [lindex $worst_end 1]} {
      set worst_end [list $end $slack]
    }
    for {set pairs 0} {$slack < $hold_margin_ps && $pairs < 3} {incr pairs} {
      set net [$iterm getNet]
      set place [center [$iterm getInst]]
      lassign [relay $net $place $place] out -
      held_edit $iterm $out
      touch $net
      estimate_parasitics -placement
      set before $slack
      set slack [worst_hold $end]
      lappend hold_report [list $end [format %.1f $before] [format %.1f $slack] [$out getName]]
      puts "eco_metal_patch: hold at $end [format %.1f $before] ps, [format %.1f $slack] ps behind a pair of spare inverters"
    }
    if {$slack < 0} {
      error "eco_metal_patch: hold at $end stays at [format %.1f $slack] ps after three pairs of spare inverters"
    }
  }
  puts "eco_metal_patch: hold on the new paths: $timed endpoints timed, worst [format %.1f [lindex $worst_end 1]] ps at\
    [lindex $worst_end 0] before repair (estimated wires, margin $hold_margin_ps ps), [llength $hold_report] pairs added"
}

# Nothing added or removed
if {[llength [$block getInsts]] != $start_cells} {
  error "eco_metal_patch: the cell count moved from $start_cells to [llength [$block getInsts]]"
}

# The touched nets lose their wires, which the routing stage lays again
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Lists for routing and for the patch report
set handle [open [file join $out_dir eco_touched_nets.txt] w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
set handle [open [file join $out_dir eco_spares.txt] w]
foreach row $used_report {
  puts $handle [join $row " "]
}
close $handle
set handle [open [file join $out_dir eco_cut_cells.txt] w]
foreach row $cut_report {
  puts $handle [join $row " "]
}
close $handle
set handle [open [file join $out_dir eco_registers.txt] w]
foreach row $register_report {
  puts $handle [join $row " "]
}
close $handle
set handle [open [file join $out_dir eco_register_cells.txt] w]
foreach row $register_cells {
  puts $handle [join $row " "]
}
close $handle
set handle [open [file join $out_dir eco_hold.txt] w]
foreach row $hold_report {
  puts $handle [join $row " "]
}
close $handle
set handle [open [file join $out_dir eco_relays.txt] w]
foreach row $relay_report {
  puts $handle [join $row " "]
}
close $handle
set handle [open [file join $out_dir eco_revision.txt] w]
foreach row $revision_report {
  puts $handle [join $row " "]
}
close $handle
puts "eco_metal_patch: [llength $used_report] spares used, [llength $register_report] registers added,\
  [llength $relay_report] repeaters, [llength $cut_report] gates cut, [llength $revision_report] revision bits moved,\
  [dict size $touched] nets to route"

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_OUTPUT).def
