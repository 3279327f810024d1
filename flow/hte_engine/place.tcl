# Engine placement

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/scan.tcl
source $here/../lib/place.tcl
source $here/../lib/ports.tcl
source $here/setup.tcl

load_stage floorplan

# Crossbar port registers under their pins
# Each register that launches to a crossbar output is put in the top rows,
# as close to the mean x of its pins as the free sites allow, before the
# placer starts. Left to the placer in run e09, they stood up to 123 um
# from their pins, 49 um on average, and the wire took most of the port
# budget. They are held through global placement and freed for repair, so
# that they can be sized.
proc place_under_north_pins {registers rows share} {
  set block [ord::get_db_block]
  set top_rows [lrange [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
  }]] 0 [expr {$rows - 1}]]
  set spans [dict create]
  foreach item $top_rows {
    dict set spans [lindex $item 0] {}
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [dict exists $spans [[$inst getBBox] yMin]]} {
      set box [$inst getBBox]
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set worst 0
  foreach item [lsort -integer -index 1 $registers] {
    lassign $item inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    set depth 0
    foreach row_item $top_rows {
      lassign $row_item row_y row
      set box [$row getBBox]
      set step [$row getSpacing]
      set kept [expr {int(ceil(double($width) / $share / $step)) * $step}]
      set want [expr {$target - $width / 2}]
      set start [$box xMin]
      foreach span [concat [lsort -integer -index 0 [dict get $spans $row_y]] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span taken_low taken_high
        set low [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $step)) * $step}]
        set high [expr {[$box xMin] + ((min($taken_low, [$box xMax]) - $kept - [$box xMin]) / $step) * $step}]
        if {$high >= $low} {
          set x [expr {[$box xMin] + round(double($want - [$box xMin]) / $step) * $step}]
          set x [expr {min(max($x, $low), $high)}]
          set cost [expr {abs($x - $want) + $depth * [$box dy]}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $row_y [$row getOrient]]
          }
        }
        set start [expr {max($start, $taken_high)}]
      }
      incr depth
    }
    if {$best eq ""} {
      error "place: no room for [$inst getName] in the top $rows rows"
    }
    lassign $best cost x row_y orient
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend spans $row_y [list $x [expr {$x + int(ceil(double($width) / $share))}]]
    set worst [expr {max($worst, $cost)}]
  }
  puts [format "place: %d crossbar port registers in the top %d rows, farthest %.1f um from its pins" \
    [llength $registers] $rows [microns $worst]]
}

set crossbar_registers [output_port_registers $crossbar_ports]
place_under_north_pins $crossbar_registers $port_register_rows $port_register_share

proc release_crossbar_registers {} {
  foreach item $::crossbar_registers {
    [lindex $item 0] setPlacementStatus PLACED
  }
}

# Chains run through horizontal slabs of equal count, each in a serpentine
# of an even number of strips, so that they start and end at the west edge
# where the scan ports are.
proc stitch {} {
  global scan_chains scan_strips scan_in scan_out scan_no_chain_end
  set chain 0
  foreach slab [slabs [scan_flops] $scan_chains] {
    set order [guard_chain_end [serpentine $slab [expr {$scan_strips / $scan_chains}]] $scan_no_chain_end]
    stitch_chain "$scan_in\[$chain\]" $order "$scan_out\[$chain\]"
    puts "scan: chain $chain of [llength $order] flops"
    incr chain
  }
}

place_design $place_density stitch release_crossbar_registers

stage_hook place
report_stage placed
check_layout placed
save_stage placed
write_verilog -remove_cells $tap_cell $results/placed.v
