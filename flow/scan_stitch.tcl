# Scan stitching by location: chains per clock domain, scan_en on a buffer tree

source [file join [file dirname [info script]] load.tcl]

# Clock domain of a net
# The clock net is followed back through clock gates, buffers and inverters to its port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by domain
set chains_of [dict create clk $scan_chains_core pclk $scan_chains_apb]
set flops [dict create clk {} pclk {}]
# Spare flops are kept out of every chain.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [$inst isDoNotTouch]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port', which has no chains"
  }
  dict lappend flops $port $inst
}

# Synchronizer first stages
# A flop whose D comes straight from a flop of the other clock or from an asynchronous input is a
# synchronizer's first stage, which must not end a chain.
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $::asynchronous_inputs} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      set net [[$source findITerm A] getNet]
      continue
    }
    if {[$master isSequential] && ![$master isBlock]} {
      set source_domain [clock_port [[$source findITerm CLK] getNet]]
      return [expr {$source_domain ne "" && $source_domain ne $domain}]
    }
    return 0
  }
  return 0
}

# Order
# A serpentine over bands of the core gives short links, and equal cuts of it give the chains.
set core [$block getCoreArea]
set band [expr {round(10.0 * $dbu)}]
set chains {}
dict for {domain members} $flops {
  set count [dict get $chains_of $domain]
  if {![llength $members]} continue
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {($y - [$core yMin]) / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    if {[llength $members] > $scan_chain_limit} {
      error "scan_stitch: $domain chain $chain has [llength $members] flops, over $scan_chain_limit"
    }
    for {set turn 0} {$turn < [llength $members] && [first_stage [lindex $members end] $domain]} {incr turn} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }
    lappend chains [list $domain $members]
  }
}

# Ports
# Chains 0 to 14 run on clk and chain 15 on pclk, matching the scan port delays of the shift mode constraints.
proc port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  lassign $chain domain members
  set scan_in [port $block "scan_in\[$index\]"]
  set scan_out [port $block "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [output_net $inst]
  }

  # A buffer drives each scan output, so no flop output also carries a port.
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
    odb::dbNet_destroy $tied
  }
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $scan_out connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED

  puts "scan_stitch: chain $index on $domain, [llength $members] flops"
  incr index
}
if {$index != $scan_chains_core + $scan_chains_apb} {
  error "scan_stitch: $index chains stitched, [expr {$scan_chains_core + $scan_chains_apb}] planned"
}

# Scan enable tree
# Every SE pin of a scan flop and every clock gate's test enable joins the tree, split in halves until a
# buffer drives at most scan_enable_fanout pins, and each level above until a buffer drives at most
# scan_enable_trunk_fanout buffers.
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch]} continue
  if {[[$inst getMaster] findMTerm SI] ne "NULL" || [string match ICG* $master]} {
    set iterm [$inst findITerm SE]
    lassign [$inst getLocation] x y
    lappend loads [list $x $y $iterm]
  }
}

proc split_loads {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 $half-1] $limit] [split_loads [lrange $sorted $half end] $limit]]
}

set buffer_master [[ord::get_db] findMaster $scan_enable_leaf_buffer]
set fanout $scan_enable_fanout
set buffers 0
set level $loads
while {1} {
  set groups [split_loads $level $fanout]
  set next {}
  foreach group $groups {
    set net [odb::dbNet_create $block "scan_enable_tree_$buffers"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_$buffers"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach load $group {
      lassign $load load_x load_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr buffers
  }
  set level $next
  set buffer_master [[ord::get_db] findMaster $scan_enable_trunk_buffer]
  set fanout $scan_enable_trunk_fanout
  if {[llength $groups] == 1} break
}
set root [lindex $level 0 2]
$root connect [[$block findBTerm scan_en] getNet]
puts "scan_stitch: scan_en drives [llength $loads] pins through $buffers buffers"

# Constants left without loads
# The RTL ties scan_out low through buffers, and the old ties and buffers now drive nothing. Spare and
# revision cells drive nothing either, and stay.
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      return 0
    }
  }
  return 1
}

set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || ![regexp {^(TIEHI|TIELO|BUF|INV|HB)} [[$inst getMaster] getName]] || ![unloaded $inst]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    puts "scan_stitch: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    incr removed
    set found 1
    break
  }
}
puts "scan_stitch: $removed cells left without loads removed"

global_connect
write_db $::env(STAGE_OUTPUT)
