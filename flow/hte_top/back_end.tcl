# Procedures shared by the top's back-end stages

source [file join [file dirname [file normalize [info script]]] .. lib ports.tcl]

# Cell libraries and macro views by corner. The engine's timing views are
# named by corner, and the SRAMs have one view for every corner.
proc corner_libraries {corner} {
  set libs $::env([string toupper $corner]_LIBS)
  foreach lib $::env(MACRO_LIBS) {
    lappend libs [regsub {_slow\.lib$} $lib "_$corner.lib"]
  }
  return $libs
}

proc read_top_corner_libraries {corners} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Functional and shift modes
# Repairs see shift as well, where the tree runs from clk_scan and the
# functional inputs are timed against it. The first mode that is named takes
# the place of the session's unnamed one and drops its constraints, so the
# functional constraints are read again under their own name. The shift
# scenes exist before their constraints are read, so that the port budgets
# there count from the mean arrival of clk_scan through the whole tree.
proc read_top_modes {corners} {
  set_mode func
  read_clocked_constraints
  set_mode shift
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  read_sdc -mode shift $::shift_constraints
  set_propagated_clock [all_clocks]
  # div_sync takes the same paths on clk_core in both modes. The mean arrival
  # is found over the registers of every scene, so in shift its budget would
  # count from a register that only the functional mode clocks from clk_core.
  # The functional mode alone times it here.
  unset_input_delay -clock clk_core [get_ports div_sync]
  set_mode func
}

proc load_top_stage {stage corners {modes func}} {
  read_top_corner_libraries $corners
  read_db $::results/$stage.odb
  if {"shift" in $modes} {
    read_top_modes $corners
  } else {
    read_clocked_constraints
  }
}

proc instances_of_masters {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well before the registers around them. They are taken off the clock net
# before the tree is built and hung on the register tree after it.
proc detach_sram_clocks {masters pin} {
  set detached {}
  foreach inst [instances_of_masters $masters] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock: [$inst getName]/$pin is not connected"
    }
    $iterm disconnect
    lappend detached [list $inst [$net getName]]
  }
  return $detached
}

# Buffers and inverters of the tree below a net, not through clock gates,
# with the nets that they drive
proc tree_cells_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found [list $inst $current [$out getNet]]
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $found
}

# Clock gates count as sequential cells but sit high in the tree: a root
# buffer that drove the channels' bank gates passed for a leaf and clocked an
# SRAM 280 ps early (run t31).
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {$master ne "NULL" && [$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      return 1
    }
  }
  return 0
}

# Each SRAM clock pin gets a buffer of its own beside the nearest leaf
# buffer, driven from that leaf's input net, so that the SRAM is clocked with
# the registers around it and no net of the tree takes on its wire. A tap one
# stage further up clocked two SRAMs 120 ps ahead of the registers where the
# tree was shallow (run t10), past the 80 ps allowed between clk_core and
# clk_mem. The SRAMs whose inputs miss hold are brought forward later in the
# stage, by a measured amount (sram_clocks.tcl).
proc attach_sram_clocks {detached buffer pin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set cells {}
  set roots {}
  foreach item $detached {
    set root [lindex $item 1]
    if {$root ni $roots} {
      lappend roots $root
      set cells [concat $cells [tree_cells_below [$block findNet $root]]]
    }
  }
  set leaves {}
  foreach cell $cells {
    if {[drives_registers [lindex $cell 2]]} {
      lappend leaves $cell
    }
  }
  if {![llength $leaves]} {
    error "clock: no leaf buffers below [join $roots {, }]"
  }
  foreach item $detached {
    lassign $item inst root
    set iterm [$inst findITerm $pin]
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 0
    foreach cell $leaves {
      lassign [inst_center [lindex $cell 0]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $cell
        set best_distance $distance
      }
    }
    lassign $best leaf tap
    set name "[$inst getName]_clock_buffer"
    set buffer_inst [odb::dbInst_create $block $master $name]
    lassign [inst_center $leaf] leaf_x leaf_y
    $buffer_inst setLocation $leaf_x $leaf_y
    $buffer_inst setPlacementStatus PLACED
    [$buffer_inst findITerm A] connect $tap
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer_inst findITerm Y] connect $net
    $iterm connect $net
    puts [format "clock: %s/%s from %s beside the leaf %s, %.1f um away" [$inst getName] $pin \
      [$tap getName] [$leaf getName] [microns $best_distance]]
  }
}

# Clock arrival at each SRAM, from the worst hold check at its inputs, in ps
proc report_sram_clocks {stage corners masters} {
  set channel [open $::results/${stage}_sram_clocks.txt w]
  foreach corner $corners {
    foreach inst [instances_of_masters $masters] {
      set name [$inst getName]
      set ends [find_timing_paths -path_delay min -scenes $corner -to [get_pins $name/*] \
        -group_path_count 1 -endpoint_path_count 1]
      foreach path_end $ends {
        puts $channel [format "%s %s clock_ps %.1f hold_slack_ps %.1f at %s" $corner $name \
          [expr {[$path_end target_clk_arrival] * 1e12}] [expr {[$path_end slack] * 1e12}] \
          [get_full_name [$path_end pin]]]
      }
    }
  }
  close $channel
}

# Nets that run from the given nets through buffers and inverters, forward
# to their loads or back to their drivers
proc repeater_nets {nets direction} {
  set found $nets
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
        continue
      }
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next isSpecial] || $next in $found} {
          continue
        }
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend found $next
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Names of the nets from input ports, and to and from pins of instances
# (INSTANCE/PIN patterns), through their repeaters
proc fast_net_names {ports pins} {
  set block [ord::get_db_block]
  set nets {}
  foreach port $ports {
    set nets [concat $nets [repeater_nets [list [[$block findBTerm $port] getNet]] forward]]
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {![matches_any "[$inst getName]/[[$iterm getMTerm] getName]" $pins]} {
        continue
      }
      set direction [expr {[$iterm isOutputSignal] ? "forward" : "back"}]
      set nets [concat $nets [repeater_nets [list $net] $direction]]
    }
  }
  set names {}
  foreach net $nets {
    if {[$net getName] ni $names} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Signal nets whose pins span at least this many microns in x or y
proc long_nets {length} {
  set limit [dbu $length]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] < 2} {
      continue
    }
    set x0 [[lindex $boxes 0] xMin]
    set x1 $x0
    set y0 [[lindex $boxes 0] yMin]
    set y1 $y0
    foreach box $boxes {
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$x1 - $x0 >= $limit || $y1 - $y0 >= $limit} {
      lappend names [$net getName]
    }
  }
  return $names
}


# Buffers whose input and output both lie on the given nets
proc repeaters_on {net_names} {
  set block [ord::get_db_block]
  set names {}
  foreach name $net_names {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [[$out getNet] getName] in $net_names} {
          lappend names [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

