# Crossbar registers at the middle of the row

# An acknowledgement runs from the replica's engine to the crossbar's
# register, and from there to the owner's engine, in one core cycle each.
# Left to the placer, the registers moved with the SRAM band's contents, and
# in run t20 they stood at the east end of the row: the wire from there to
# engine 0 took 670 ps, and the path missed by 41.8 ps. They are placed at
# the middle of the row, just north of the engines, so that no leg is longer
# than half the row.
#
# Each broadcast bus register belongs on its own side of the middle, so that
# only its bus crosses to the far engines. The placer spread them over 180 um
# across the middle, and 142 of their nets crossed it (run t22). They are
# placed just west and east of the acknowledgement registers, packed, so
# that the rest of the band's height stays free for the wires that pass.
# Spread over 15 um of the band's height at a third of the sites, they left
# those wires less room and the global route more overflow (run t24).
#
# The placer leaves these registers where they are. Each block is given as
# pattern, offset of its centre from the middle of the row, width and the
# share of its sites that it fills.
set crossbar_blocks {
  {u_crossbar.ack_in_* 0.0 16.0 1.0}
  {u_crossbar.bc_west_* -15.0 14.0 1.0}
  {u_crossbar.bc_east_* 15.0 14.0 1.0}
}

# Sites of the rows that cross a box, as {row_y orient x_first x_last step},
# lowest row first, with every placed cell's span removed
proc free_runs {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set runs {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set step [$row getSpacing]
    set first [expr {[$box xMin] + int(ceil(double(max($x0, [$box xMin]) - [$box xMin]) / $step)) * $step}]
    set last [expr {min($x1, [$box xMax])}]
    set spans {}
    foreach item $taken {
      lassign $item tx0 ty0 tx1 ty1
      if {$ty0 < [$box yMax] && [$box yMin] < $ty1} {
        lappend spans [list $tx0 $tx1]
      }
    }
    lappend runs [list [$box yMin] [$row getOrient] $first $last $step [lsort -integer -index 0 $spans]]
  }
  return [lsort -integer -index 0 $runs]
}

# Registers whose names match a pattern, in name order, into the rows of a
# box of the given width, centred on x and starting at the lowest row at or
# above y, with each cell followed by free sites so that it fills the given
# share of them
proc place_register_block {pattern x y width share} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend insts $inst
    }
  }
  if {![llength $insts]} {
    error "crossbar registers: no register matches $pattern"
  }
  place_registers $pattern $insts $x $y $width $share
}

# The same for a list of instances, named by a label in the messages
proc place_registers {pattern insts x y width share} {
  set registers {}
  set area 0
  foreach inst $insts {
    lappend registers [list [$inst getName] $inst]
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set x0 [expr {$x - [dbu $width] / 2}]
  set x1 [expr {$x + [dbu $width] / 2}]
  set height [expr {2 * $area / $share / [dbu $width]}]
  set runs [free_runs $x0 $y $x1 [expr {$y + $height}]]
  set row 0
  set cursor ""
  foreach item [lsort -dictionary -index 0 $registers] {
    set inst [lindex $item 1]
    set cell_width [[$inst getMaster] getWidth]
    while 1 {
      if {$row >= [llength $runs]} {
        error "crossbar registers: $pattern does not fit in [format %.1f $width] um at ([microns $x], [microns $y])"
      }
      lassign [lindex $runs $row] row_y orient first last step spans
      if {$cursor eq ""} {
        set cursor $first
      }
      set blocked 0
      foreach span $spans {
        if {[lindex $span 0] < $cursor + $cell_width && $cursor < [lindex $span 1]} {
          set cursor [expr {$first + int(ceil(double([lindex $span 1] - $first) / $step)) * $step}]
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      if {$cursor + $cell_width > $last} {
        incr row
        set cursor ""
        continue
      }
      break
    }
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + int(ceil(double($cell_width) / $share / $step)) * $step}]
  }
  puts [format "placed registers: %d of %s placed from (%.2f, %.2f), %.1f um wide, %d rows" [llength $registers] \
    $pattern [microns $x0] [microns $y] $width [expr {$row + 1}]]
}

set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines [list $inst [[$inst getBBox] xMin]]
  }
}
set engines [lsort -integer -index 1 $engines]
set west [[lindex $engines 1 0] getBBox]
set east [[lindex $engines 2 0] getBBox]
set middle_x [expr {([$west xMax] + [$east xMin]) / 2}]
set middle_y [expr {[$west yMax] + [dbu $engine_halo]}]
foreach item $crossbar_blocks {
  lassign $item pattern offset width share
  place_register_block $pattern [expr {$middle_x + [dbu $offset]}] $middle_y $width $share
}
