# Scan enable tree and clock gate bypass chain
# Both nets run from the west edge across the whole row. Left to repair,
# scan_en became chains of up to 33 buffers that missed by 100 to 200 ps at
# placement, and the bypass's last buffer drove 257 um of wire with a slew
# of 460 ps, so the gate at the east end missed by 60 ps (run t30). Repair
# also rebuilt a first tree of ours like the old nets, and a chain through
# the groups was 36 buffers deep. We build both by location: a buffer beside
# each group of loads, fed from a backbone of repeaters along the row at most
# 60 um apart.
set test_enable_buffer BUFx12f_ASAP7_75t_L
set test_enable_pitch 60.0
set scan_enable_leaf_size 24.0
set scan_enable_leaf_loads 40
set scan_enable_region_size 48.0
set scan_enable_bands 3
set bypass_gate_driver u_clocks.u_mem_gate.u_cell
set bypass_group_size 60.0

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads grouped by grid square, each square cut into parts of at most
# max_loads, with the centre of each part, from west to east
proc load_groups {iterms size max_loads} {
  set squares [dict create]
  foreach iterm $iterms {
    lassign [inst_center [$iterm getInst]] x y
    set key [list [expr {int([microns $x] / $size)}] [expr {int([microns $y] / $size)}]]
    dict lappend squares $key [list $iterm $x $y]
  }
  set groups {}
  dict for {key items} $squares {
    set items [lsort -integer -index 1 $items]
    set parts [expr {([llength $items] + $max_loads - 1) / $max_loads}]
    set per_part [expr {([llength $items] + $parts - 1) / $parts}]
    for {set start 0} {$start < [llength $items]} {incr start $per_part} {
      set part [lrange $items $start [expr {$start + $per_part - 1}]]
      set sum_x 0
      set sum_y 0
      set members {}
      foreach item $part {
        lassign $item iterm x y
        incr sum_x $x
        incr sum_y $y
        lappend members $iterm
      }
      lappend groups [list $members [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
  }
  return [lsort -integer -index 1 $groups]
}

proc add_buffer {name members x y upstream} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::test_enable_buffer]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $net
  return $inst
}

# Repeaters from one point to another, at most the pitch apart. Returns
# each node as its net and place, the first being the net given.
proc add_line {prefix upstream x0 y0 x1 y1} {
  set pitch [expr {$::test_enable_pitch * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set steps [expr {int(ceil(hypot($x1 - $x0, $y1 - $y0) / $pitch))}]
  set nodes [list [list $upstream $x0 $y0]]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
    set inst [add_buffer ${prefix}_$step {} $x $y $upstream]
    set upstream [[$inst findITerm Y] getNet]
    lappend nodes [list $upstream $x $y]
  }
  return $nodes
}

# A root buffer beside the driver and, for each band of rows, a spine from
# the root to the band and backbones along it to the east and west ends of
# its groups. Each group gets a buffer, fed from the nearest node of its
# band's backbones, so that no node drives more than a few short wires.
proc add_trunk {prefix net groups bands} {
  lassign [net_driver_center $net] start_x start_y
  set root [add_buffer ${prefix}_root {} $start_x $start_y $net]
  set root_net [[$root findITerm Y] getNet]
  set height [[[ord::get_db_block] getCoreArea] dy]
  foreach group $groups {
    lassign $group members x y
    dict lappend by_band [expr {min($bands - 1, int(double($y) * $bands / $height))}] $group
  }

  set repeaters 0
  set index 0
  dict for {band members_of_band} $by_band {
    set sum_y 0
    set west $start_x
    set east $start_x
    foreach group $members_of_band {
      lassign $group members x y
      incr sum_y $y
      set west [expr {min($west, $x)}]
      set east [expr {max($east, $x)}]
    }
    set band_y [expr {$sum_y / [llength $members_of_band]}]
    set spine [add_line ${prefix}_${band}_spine $root_net $start_x $start_y $start_x $band_y]
    lassign [lindex $spine end] spine_net
    set nodes [lrange $spine 1 end]
    foreach {side end} [list east $east west $west] {
      set line [add_line ${prefix}_${band}_$side $spine_net $start_x $band_y $end $band_y]
      set nodes [concat $nodes [lrange $line 1 end]]
    }
    if {[llength $nodes] == 0} {
      set nodes [list [list $root_net $start_x $start_y]]
    }
    incr repeaters [llength $nodes]

    foreach group $members_of_band {
      lassign $group members x y
      set best {}
      foreach node $nodes {
        lassign $node node_net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set feed $node_net
        }
      }
      add_buffer ${prefix}_$index $members $x $y $feed
      incr index
    }
  }
  return [list $index $repeaters]
}

# The leaves' own nets stay free, so that hold repair can reach the scan
# flops' enable pins, which the flow times with scan_en free (run t32).
# Repair removed the trees' buffers unless they were kept, and kept from the
# start, they changed the timing-driven placement so much that the crossbar
# links missed by 190 ps. Built before it and kept after it, their nets
# gained three repeaters from it between every two of ours (run t30). So the
# trees are built once the timing-driven placement has ended, from the nets
# without its buffers, and kept from repair from then on.
proc keep_test_enables {with_nets} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_enable_* [$inst getName]] || [string match bypass_* [$inst getName]]} {
      $inst setDoNotTouch 1
      if {$with_nets && ![string match scan_enable_leaf_* [$inst getName]]} {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
        [[$inst findITerm A] getNet] setDoNotTouch 1
      }
      incr kept
    }
  }
  puts "test enables: $kept buffers kept from repair, nets [expr {$with_nets ? {too} : {free}}]"
}

# Takes out the buffers below a net, down to the cells that it feeds
proc unbuffer_net {net} {
  set block [ord::get_db_block]
  set removed 0
  set more 1
  while {$more} {
    set more 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set more 1
      break
    }
  }
  return $removed
}

# The net that drives a pin, through any buffers above it
proc unbuffered_driver_net {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc build_test_enables {scan_port} {
  # scan_en: leaves beside the flops, regions of leaves on the backbone, and
  # the root at the port, which serves as its buffer
  set net [[[ord::get_db_block] findBTerm $scan_port] getNet]
  set removed [unbuffer_net $net]
  set loads [net_loads $net]
  set leaves {}
  set count 0
  foreach group [load_groups $loads $::scan_enable_leaf_size $::scan_enable_leaf_loads] {
    lassign $group members x y
    set inst [add_buffer scan_enable_leaf_$count $members $x $y $net]
    lappend leaves [$inst findITerm A]
    incr count
  }
  lassign [add_trunk scan_enable_branch $net [load_groups $leaves $::scan_enable_region_size [llength $leaves]] \
    $::scan_enable_bands] branches repeaters
  puts "test enables: scan_en to [llength $loads] loads, $count leaves, $branches branches, $repeaters repeaters\
    ($removed buffers of placement taken out)"

  # bypass: the clock gates in groups on the backbone
  set gate [[ord::get_db_block] findInst $::bypass_gate_driver]
  set net [unbuffered_driver_net [$gate findITerm SE]]
  set removed [unbuffer_net $net]
  set loads {}
  foreach iterm [net_loads $net] {
    if {[[[$iterm getInst] getMaster] getName] eq [[$gate getMaster] getName]} {
      lappend loads $iterm
    }
  }
  lassign [add_trunk bypass $net [load_groups $loads $::bypass_group_size [llength $loads]] 1] groups repeaters
  puts "test enables: bypass to [llength $loads] clock gates, $groups groups, $repeaters repeaters\
    ($removed buffers of placement taken out)"
  keep_test_enables 1
}

# The tree builder moves each clock gate to the middle of its registers, so
# after it each gate takes the nearest node of the bypass's backbone, and the
# group buffers of placement go. Left on them, the divider gates' buffer
# drove 243 um of wire with an edge of 388 ps (run t33).
proc follow_bypass_gates {} {
  set block [ord::get_db_block]
  set nodes {}
  set groups {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^bypass_\d+$} $name]} {
      lappend groups $inst
    } elseif {[regexp {^bypass_} $name]} {
      lappend nodes [concat [list [[$inst findITerm Y] getNet]] [inst_center $inst]]
    }
  }
  foreach node $nodes {
    [lindex $node 0] setDoNotTouch 0
  }
  set moved 0
  foreach inst $groups {
    set output [[$inst findITerm Y] getNet]
    $inst setDoNotTouch 0
    $output setDoNotTouch 0
    foreach iterm [net_loads $output] {
      lassign [inst_center [$iterm getInst]] x y
      set best {}
      foreach node $nodes {
        lassign $node node_net node_x node_y
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq {} || $distance < $best} {
          set best $distance
          set feed $node_net
        }
      }
      $iterm disconnect
      $iterm connect $feed
      incr moved
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach node $nodes {
    [lindex $node 0] setDoNotTouch 1
  }
  puts "test enables: $moved clock gates on the bypass's backbone, [llength $groups] group buffers taken out"
}
