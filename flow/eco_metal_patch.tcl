# Metal-only ECO on the routed database: the patch's gates on free spares, revision bits moved between their
# tie cells. No cell is added, removed, moved or resized. Every net whose pins change loses its wires, and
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

# Patch
set reach [expr {round($spare_reach * $dbu)}]
set used_report {}
set cut_report {}
foreach point [dict get $patch points] {
  lassign [dict get $point driver] driver_inst driver_pin
  set driver [find_iterm $driver_inst $driver_pin]
  set root [$driver getNet]
  if {$root eq "NULL"} {
    error "eco_metal_patch: $driver_inst/$driver_pin drives no net"
  }
  set loads [net_points $root [$driver getInst]]

  # Nets of the patch by their netlist names
  set nets [dict create [dict get $point net] $root]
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
set handle [open [file join $out_dir eco_revision.txt] w]
foreach row $revision_report {
  puts $handle [join $row " "]
}
close $handle
puts "eco_metal_patch: [llength $used_report] spares used, [llength $cut_report] gates cut,\
  [llength $revision_report] revision bits moved, [dict size $touched] nets to route"

write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_OUTPUT).def
