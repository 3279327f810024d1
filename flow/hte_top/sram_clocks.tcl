# Early SRAM clock branches

# A response SRAM takes its write data from the AXI read registers beside it
# and needs 50 ps of hold. Hung on the register tree, its inputs missed hold
# before repair by up to 72 ps at FF and 49 ps at SS on t14's placement, and
# took four in five of the SRAM band's hold buffers. The pending-request SRAMs
# met by 16 ps or more and stay where they are.
#
# An SRAM that misses is clocked from a tree net nearby instead, at most this
# much ahead of its leaf at SS, or about 35 ps at FF. Setup allows far more,
# 202 ps or more at the response SRAMs' inputs and 437 ps at their outputs,
# so the clock limits set the figure. The SRAMs count in the skew of
# clk_core (100 ps allowed, 46 ps on t12, where these SRAMs were among the
# latest sinks), and the read registers on clk_mem ran 5 to 35 ps ahead of
# them, against the 80 ps allowed at a crossing.
set sram_clock_advance 60
set sram_tap_radius 100.0
set sram_tap_allowance 40
set sram_tap_trials 5

# Clock arrival at a pin at one scene, midway between early and late, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} [string trim $line] -> clock early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "clock: no arrival at [get_full_name $pin] in $scene"
}

proc worst_input_hold {inst_name} {
  set worst ""
  foreach scene [sta::scenes] {
    foreach path_end [find_timing_paths -path_delay min -scenes [$scene name] -to [get_pins $inst_name/*] \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# SRAMs that miss hold, with the buffers that attach_sram_clocks gave them
set block [ord::get_db_block]
set early_srams {}
foreach inst [instances_of_masters $sram_masters] {
  set worst [worst_input_hold [$inst getName]]
  if {$worst ne "" && $worst < $hold_margin} {
    lappend early_srams [list $inst [$block findInst "[$inst getName]_clock_buffer"] $worst]
  }
}

# Taps
# Inputs of the tree's buffers near each SRAM, the SRAMs' own aside
set roots {}
foreach item $detached {
  if {[lindex $item 1] ni $roots} {
    lappend roots [lindex $item 1]
  }
}
set taps {}
foreach root $roots {
  foreach cell [tree_cells_below [$block findNet $root]] {
    lassign $cell inst net
    if {![string match *_clock_buffer [$inst getName]]} {
      lappend taps [list $inst $net]
    }
  }
}

# Trials
# Each early branch is two buffers: one beside a tree buffer whose input net
# it shares, and the SRAM's own beside its pin. The long wire between them
# then loads neither the tree nor the SRAM pin, whose 25 fF at the end of
# 100 um of wire cost more than the stages skipped. Wire costs the same at
# both corners, while the stages skipped are 40% faster at FF, so the taps
# nearby are tried in turn and the one that brings the clock furthest
# forward at FF without passing the limit at SS is kept.
proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc sram_arrivals {sram} {
  set pin [get_pins [$sram getName]/$::sram_clock_pin]
  return [list [clock_arrival $pin slow] [clock_arrival $pin fast]]
}

set tap_master [[ord::get_db] findMaster $clock_buffer]
foreach item $early_srams {
  lassign $item sram buffer worst
  set leaf_net [[$buffer findITerm A] getNet]
  lassign [inst_center $buffer] leaf_x leaf_y
  lassign [iterm_center [$sram findITerm $sram_clock_pin]] pin_x pin_y
  lassign [sram_arrivals $sram] leaf_slow leaf_fast
  set leaf_tap [clock_arrival [get_pins [$buffer getName]/A] slow]

  set candidates [dict create]
  foreach tap $taps {
    lassign $tap inst net
    lassign [inst_center $inst] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > [dbu $sram_tap_radius]} {
      continue
    }
    set ahead [expr {$leaf_tap - [clock_arrival [get_pins [$inst getName]/A] slow]}]
    if {$ahead > 0 && $ahead <= $sram_clock_advance + $sram_tap_allowance} {
      dict set candidates $net [list [clock_arrival [get_pins [$inst getName]/A] fast] $inst]
    }
  }
  set ranked {}
  dict for {net figures} $candidates {
    lappend ranked [list [lindex $figures 0] $net [lindex $figures 1]]
  }

  set tap_name "[$sram getName]_clock_tap"
  set tap_buffer [odb::dbInst_create $block $tap_master $tap_name]
  set tap_net [odb::dbNet_create $block "${tap_name}_out"]
  $tap_net setSigType CLOCK
  [$tap_buffer findITerm Y] connect $tap_net
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $tap_net
  place_near $buffer $pin_x $pin_y

  set best ""
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_tap_trials - 1}]] {
    lassign $candidate arrival net inst
    set tap_input [$tap_buffer findITerm A]
    $tap_input disconnect
    $tap_input connect $net
    place_near $tap_buffer {*}[inst_center $inst]
    estimate_parasitics -placement
    lassign [sram_arrivals $sram] slow fast
    set ahead_slow [expr {$leaf_slow - $slow}]
    set ahead_fast [expr {$leaf_fast - $fast}]
    if {$ahead_slow <= $sram_clock_advance && $ahead_fast > 0 && ($best eq "" || $ahead_fast > [lindex $best 1])} {
      set best [list $ahead_slow $ahead_fast $net $inst]
    }
  }

  if {$best eq ""} {
    $input disconnect
    $input connect $leaf_net
    place_near $buffer $leaf_x $leaf_y
    odb::dbInst_destroy $tap_buffer
    odb::dbNet_destroy $tap_net
    puts [format "clock: %s stays on its leaf, hold at its inputs %.1f ps" [$sram getName] $worst]
    continue
  }
  lassign $best ahead_slow ahead_fast net inst
  set tap_input [$tap_buffer findITerm A]
  $tap_input disconnect
  $tap_input connect $net
  place_near $tap_buffer {*}[inst_center $inst]
  estimate_parasitics -placement
  puts [format "clock: %s from %s beside %s, %.1f ps ahead of its leaf at SS and %.1f ps at FF, hold at its inputs %.1f ps" \
    [$sram getName] [$net getName] [$inst getName] $ahead_slow $ahead_fast $worst]
}
detailed_placement
estimate_parasitics -placement
