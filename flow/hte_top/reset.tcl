# Core reset repeaters

# The raw core reset reaches each engine's handshake gates within one core
# cycle less the result ports' output budget, from the west pin to the far
# end of the engine row. Left to the placer and repair, its buffers moved
# with every placement and the path to engine 3 missed by 58 ps (run t13).
# A fixed chain runs from the pin along the engine row instead, with one
# strong buffer beside each engine's reset pin, and the repairs leave it
# alone. The port's other loads, the synchronizers at the west end, hang on
# a buffer of their own beside the pin.
set reset_port rst_core_n
set reset_buffer BUFx12f_ASAP7_75t_L
set reset_search 20.0

proc placed_overlap {x0 y0 x1 y1} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Free legal site nearest to a point, within the search distance, for a
# cell whose lower left corner would lie there
proc free_site {master x y limit} {
  set width [$master getWidth]
  set height [$master getHeight]
  set limit [dbu $limit]
  set spots {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $limit || [$box dy] != $height} {
      continue
    }
    set step [$row getSpacing]
    set first [$box xMin]
    set last [expr {[$box xMax] - $width}]
    if {$last < $first} {
      continue
    }
    set nearest [expr {$first + round(double(min(max($x, $first), $last) - $first) / $step) * $step}]
    for {set offset 0} {$offset <= $limit} {incr offset $step} {
      foreach site [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]] {
        if {$site < $first || $site > $last} {
          continue
        }
        lappend spots [list [expr {abs($site - $x) + $dy}] $site [$box yMin] [$row getOrient]]
      }
    }
  }
  foreach spot [lsort -integer -index 0 $spots] {
    lassign $spot distance site_x site_y orient
    if {$distance > $limit} {
      break
    }
    if {![placed_overlap $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + $height}]]} {
      return [list $site_x $site_y $orient]
    }
  }
  error "reset: no free site within [microns $limit] um of ([microns $x], [microns $y])"
}

proc place_fixed_buffer {name master x y net} {
  lassign [free_site $master $x $y $::reset_search] site_x site_y orient
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $net
  return $inst
}

proc driven_net {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $net
  return $net
}

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $reset_buffer]
set port [$block findBTerm $reset_port]
set port_net [$port getNet]

# Engine reset pins in order of distance from the port
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set engine_pins {}
set local_pins {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend engine_pins [list $iterm [expr {abs([$box xMin] - $port_x)}]]
  } else {
    lappend local_pins $iterm
  }
  $iterm disconnect
}
if {![llength $engine_pins]} {
  error "reset: $reset_port reaches no engine"
}
set engine_pins [lsort -integer -index 1 $engine_pins]

# Head and local buffer beside the pin
set core [$block getCoreArea]
set head_x [expr {max([$core xMin], min($port_x, [$core xMax] - [$master getWidth]))}]
set head_y [expr {max([$core yMin], min($port_y, [$core yMax] - [$master getHeight]))}]
set head [place_fixed_buffer reset_head $master $head_x $head_y $port_net]
set net [driven_net $head reset_head_out]
set fixed [list $head $port_net $net]
if {[llength $local_pins]} {
  set local [place_fixed_buffer reset_local $master $head_x $head_y $port_net]
  set local_net [driven_net $local reset_local_out]
  foreach iterm $local_pins {
    $iterm connect $local_net
  }
}

# One buffer west of each engine's pin, outside its halo, drives that pin
# and the next leg, 142 um across the next engine. The route stage keeps
# these nets to M6 and M7. Before routing the timer takes them at the
# average layer's resistance and reads about 100 ps a leg, and legs cut in
# three read no better there, so the placement's figure for this path is
# pessimistic. A leg longer than the limit below is cut into pieces, whose
# buffers stand in the nearest free row where the line crosses an engine.
set reset_leg 150.0
set index 0
set from [inst_center $head]
foreach item $engine_pins {
  set iterm [lindex $item 0]
  set engine [$iterm getInst]
  set pin_box [$iterm getBBox]
  set x [expr {[[$engine getBBox] xMin] - [dbu $engine_halo] - [$master getWidth]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
  lassign $from from_x from_y
  set pieces [expr {int(ceil(double(abs($x - $from_x) + abs($y - $from_y)) / [dbu $reset_leg]))}]
  for {set piece 1} {$piece <= $pieces} {incr piece} {
    set piece_x [expr {$from_x + ($x - $from_x) * $piece / $pieces}]
    set piece_y [expr {$from_y + ($y - $from_y) * $piece / $pieces}]
    set buffer [place_fixed_buffer reset_repeater_$index $master $piece_x $piece_y $net]
    set net [driven_net $buffer reset_repeater_${index}_out]
    lappend fixed $buffer $net
    incr index
  }
  $iterm connect $net
  set from [inst_center $buffer]
  puts [format "reset: %s at (%.2f, %.2f) drives %s/%s, %d pieces" [$buffer getName] \
    [microns [lindex $from 0]] [microns [lindex $from 1]] [$engine getName] [[$iterm getMTerm] getName] $pieces]
}
puts "reset: [llength $local_pins] other loads of $reset_port on reset_local"

# The port's net, the chain and its nets are kept from repair. The local
# buffer's own net is left to it.
foreach object $fixed {
  $object setDoNotTouch 1
}

# Synchronized core reset to the engines
# The engines' rst_n pins hung on the repair's tree of the whole core reset,
# 18 stages from the synchronizer, and engine 0's missed by 59 ps after the
# ECO (run t30), against the engine's own reset tree of 172 ps behind its
# pin. After the timing-driven placement they get a chain like the raw
# reset's: a head beside the synchronizer's first inverter and a buffer
# west of each engine, kept from repair and routed on the upper layers. The other cells are placed by then, so the
# buffers are left to the legalizer rather than fixed on free sites.
proc placed_buffer {name master x y net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

# The net nearest the synchronizer that carries a pin's polarity, up through
# the buffers and inverters that repair put in between
proc reset_source_net {iterm} {
  set net [$iterm getNet]
  set found $net
  set inverted 0
  while {1} {
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] name]} {
      return $found
    }
    if {$name eq "INV"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
    if {!$inverted} {
      set found $net
    }
  }
}

proc build_engine_reset_chain {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::reset_buffer]
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [set iterm [$inst findITerm rst_n]] ne "NULL"} {
      lappend pins [list $iterm [[$inst getBBox] xMin]]
    }
  }
  if {![llength $pins]} {
    error "reset: no engine rst_n pin"
  }
  set pins [lsort -integer -index 1 $pins]
  set root [reset_source_net [lindex $pins 0 0]]
  foreach item $pins {
    if {[reset_source_net [lindex $item 0]] ne $root} {
      error "reset: the engines' rst_n pins have different drivers"
    }
    [lindex $item 0] disconnect
  }

  lassign [net_driver_center $root] head_x head_y
  set head [placed_buffer engine_reset_head $master $head_x $head_y $root]
  set net [driven_net $head engine_reset_head_out]
  set fixed [list $head $net]
  set index 0
  set from [inst_center $head]
  foreach item $pins {
    set iterm [lindex $item 0]
    set engine [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {[[$engine getBBox] xMin] - [dbu $::engine_halo] - [$master getWidth]}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [$master getHeight] / 2}]
    lassign $from from_x from_y
    set pieces [expr {max(1, int(ceil(double(abs($x - $from_x) + abs($y - $from_y)) / [dbu $::reset_leg])))}]
    for {set piece 1} {$piece <= $pieces} {incr piece} {
      set piece_x [expr {$from_x + ($x - $from_x) * $piece / $pieces}]
      set piece_y [expr {$from_y + ($y - $from_y) * $piece / $pieces}]
      set buffer [placed_buffer engine_reset_repeater_$index $master $piece_x $piece_y $net]
      set net [driven_net $buffer engine_reset_repeater_${index}_out]
      lappend fixed $buffer $net
      incr index
    }
    $iterm connect $net
    set from [inst_center $buffer]
  }
  foreach object $fixed {
    $object setDoNotTouch 1
  }
  puts "reset: [llength $pins] engine rst_n pins on a chain of $index repeaters from [$root getName]"
}

# Memory reset seen in the core domain
# Its synchronizer's last stage feeds the move logic of all four channels'
# write sides. With the buffers of the timing-driven placement, its path to
# channel 3's write counters ran through 23 stages and missed setup by 13 ps
# at sign-off (run t32). Its output net and the nets of its inverters lose
# those buffers after that placement, and repair buffers them anew.

proc unbuffer_memory_reset {} {
  set flop [[ord::get_db_block] findInst $::memory_reset_sync]
  if {$flop eq "NULL"} {
    error "reset: no $::memory_reset_sync"
  }
  set output [[$flop findITerm QN] getNet]
  set removed [unbuffer_net $output]
  foreach iterm [net_loads $output] {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr removed [unbuffer_net [[$inst findITerm Y] getNet]]
    }
  }
  puts "reset: $removed buffers of placement taken off [$flop getName]"
}
