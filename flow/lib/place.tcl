# Placement and reports

proc place_design {density stitch {placed_globally {}}} {
  set_routing_layers -signal $::min_layer-$::max_layer

  # A first placement gives the flops places to stitch the chains by.
  global_placement -density $density
  eval $stitch

  global_placement -timing_driven -skip_initial_place -density $density
  eval $placed_globally
  estimate_parasitics -placement
  repair_design
  detailed_placement
  estimate_parasitics -placement

  # What the RTL leaves for repair, before any is made
  report_long_paths $::results/global_place_long_paths.rpt
  repair_timing -setup
  detailed_placement
  global_connect
  estimate_parasitics -placement
}

proc count_cells {} {
  set flops 0
  set buffers 0
  set taps 0
  set logic 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      incr macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      incr taps
    } elseif {[$master isSequential]} {
      incr flops
    } elseif {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    } else {
      incr logic
    }
  }
  return [list flops $flops buffers $buffers logic $logic taps $taps macros $macros]
}

proc report_stage {stage} {
  set prefix $::results/$stage
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $prefix\_timing.rpt
  report_checks -path_delay max -group_path_count 200 -format end > $prefix\_endpoints.rpt
  check_setup -verbose > $prefix\_setup_check.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix\_limits.rpt
  check_placement -verbose -report_file_name $prefix\_placement_faults.rpt
  report_long_paths $prefix\_long_paths.rpt

  set area [report_design_area_numbers]
  set summary [open $prefix\_summary.txt w]
  puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  foreach {kind count} [count_cells] {
    puts $summary "$kind $count"
  }
  lassign $area cell_area core_area
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  close $summary
}

proc report_design_area_numbers {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [list $area [expr {[microns [$core dx]] * [microns [$core dy]]}]]
}

# Layout checks for CI
# Each macro must lie inside the die, on the manufacturing grid, fixed and
# clear of the others. Each supply pin must be on a supply net, and each
# supply grid connected. The counts go to a file, one a line.
proc check_layout {stage} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set macros {}
  set illegal 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set fault ""
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      set fault "outside the die"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
      set fault "off the manufacturing grid"
    } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED" && [$inst getPlacementStatus] ne "COVER"} {
      set fault "not fixed ([$inst getPlacementStatus])"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set fault "overlaps [$other getName]"
      }
    }
    if {$fault ne ""} {
      puts "check: macro [$inst getName] $fault"
      incr illegal
    }
    lappend macros $inst
  }

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$unconnected < 20} {
          puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
        incr unconnected
      }
    }
  }

  set channel [open $::results/${stage}_checks.txt w]
  puts $channel "macros [llength $macros]"
  puts $channel "illegal_macros $illegal"
  puts $channel "unconnected_supply_pins $unconnected"
  foreach net [$block getNets] {
    if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
      continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      puts "check: grid of [$net getName]: $message"
      puts $channel "grid_[$net getName] fail"
    } else {
      puts $channel "grid_[$net getName] pass"
    }
  }
  close $channel
}

# Long paths for the RTL's authors
# Failing paths are grouped by the registers or ports at their ends, with
# bits and rows folded. Each group gives its worst slack and the logic depth
# of that path.
proc bus_name {pin} {
  set name [get_full_name $pin]
  if {![$pin is_top_level_port] && ![get_property [$pin instance] is_macro]} {
    regsub {/[^/]*$} $name {} name
  }
  regsub {\$_[^/]*} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# Cells on the data path of a path
proc logic_depth {path_end} {
  set start [get_full_name [$path_end startpoint]]
  set depth 0
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start} {
      break
    }
    if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

proc report_long_paths {file} {
  set groups [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set path_depth [logic_depth $path_end]
    set key [list [bus_name [$path_end startpoint]] [bus_name [$path_end endpoint]]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $slack $path_depth]
    }
    lassign [dict get $groups $key] count worst depth
    if {$slack < $worst} {
      set worst $slack
      set depth $path_depth
    }
    dict set groups $key [list [incr count] $worst $depth]
  }
  set rows {}
  dict for {key value} $groups {
    lappend rows [concat $value $key]
  }
  set channel [open $file w]
  puts $channel [format "%-9s %-9s %-6s %s" endpoints "slack_ps" depth "start -> end"]
  foreach row [lsort -real -index 1 $rows] {
    lassign $row count worst depth start end
    puts $channel [format "%-9d %-9.1f %-6d %s -> %s" $count $worst $depth $start $end]
  }
  close $channel
}
