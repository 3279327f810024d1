# Engine clock tree

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/place.tcl
source $here/../lib/corners.tcl
source $here/../lib/scan.tcl
source $here/../lib/ports.tcl
source $here/setup.tcl

# Clock tree settings
# The port registers must sit within 30 ps of the mean arrival, so the
# tree's skew is bounded well inside the 100 ps of the specification.
set corners {slow fast}
set clock_layer_low M4
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set clock_sink_slew 60
set setup_margin 5
set hold_margin 10
set port_buffer_cell BUFx4f_ASAP7_75t_R
set crossbar_buffer_cell BUFx4f_ASAP7_75t_L
set unbuffered_ports {clk}
set port_leaf_sinks 40
set port_branch_leaves 4
set port_branch_buffer BUFx6f_ASAP7_75t_L
set port_buffer_nets {}

read_corner_libraries $corners
read_db $results/placed.odb
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer_low-$max_layer
set_clock_wires $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
estimate_parasitics -placement
report_clock_tree clock_built $corners

# Early branch for the crossbar port registers
# The crossbar output budgets count from the mean arrival, and the tree
# balanced these registers onto it, so they launched a few ps after the
# mean and the late derate took the rest. They get a branch of their own:
# leaves of equal count in x order along the top rows, and a BUFx6f over
# every four leaves, hung from the net that feeds the parents of their old
# leaves. The number of leaves under a branch buffer sets how early they
# launch: with four they came 5 to 10 ps before the mean at SS, with six
# 0 to 5 ps. Leaves of unequal count spread them over 25 ps, and new leaves
# under the old leaves' own parents loaded these so that they came later
# (run e10).
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: [$net getName] has no driver"
}

proc clock_buffer {name master points input} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setSourceType TIMING
  $inst setLocation [expr {$sum_x / [llength $points] - [$master getWidth] / 2}] \
    [expr {$sum_y / [llength $points] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $net
  return $net
}

# The most frequent item of a list
proc most_frequent {items} {
  set counts [dict create]
  foreach item $items {
    dict incr counts $item
  }
  return [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]
}

proc early_port_branch {registers sinks leaves_per_branch leaf_master branch_master} {
  set block [ord::get_db_block]
  set ordered [lsort -integer -index 1 [lmap item $registers {
    lassign [inst_center [lindex $item 0]] x y
    list [lindex $item 0] $x $y
  }]]
  set leaf_count [expr {int(ceil(double([llength $ordered]) / $sinks))}]
  set size [expr {double([llength $ordered]) / $leaf_count}]
  set emptied 0
  set leaves {}
  for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set members [lrange $ordered [expr {int(round($leaf * $size))}] [expr {int(round(($leaf + 1) * $size)) - 1}]]
    set feeds {}
    foreach item $members {
      set above [clock_driver [[[clock_driver [[[lindex $item 0] findITerm CLK] getNet]] findITerm A] getNet]]
      lappend feeds [[[$above findITerm A] getNet] getName]
    }
    set net [clock_buffer clkbuf_port_leaf_$leaf $leaf_master [lmap item $members {lrange $item 1 2}] ""]
    foreach item $members {
      set iterm [[lindex $item 0] findITerm CLK]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
      if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [clock_driver $old]
        odb::dbNet_destroy $old
        incr emptied
      }
    }
    lappend leaves [list [clock_driver $net] [most_frequent $feeds]]
  }

  set branch_count [expr {int(ceil(double($leaf_count) / $leaves_per_branch))}]
  set size [expr {double($leaf_count) / $branch_count}]
  for {set branch 0} {$branch < $branch_count} {incr branch} {
    set group [lrange $leaves [expr {int(round($branch * $size))}] [expr {int(round(($branch + 1) * $size)) - 1}]]
    set feed [$block findNet [most_frequent [lmap item $group {lindex $item 1}]]]
    set net [clock_buffer clkbuf_port_branch_$branch $branch_master \
      [lmap item $group {inst_center [lindex $item 0]}] $feed]
    foreach item $group {
      [[lindex $item 0] findITerm A] connect $net
    }
  }
  puts "clock: [llength $registers] crossbar port registers on $leaf_count leaves under $branch_count branches, $emptied old leaves emptied"
}

set db [ord::get_db]
early_port_branch [output_port_registers $crossbar_ports] $port_leaf_sinks $port_branch_leaves \
  [$db findMaster $clock_buffer] [$db findMaster $port_branch_buffer]
estimate_parasitics -placement
detailed_placement
report_clock_tree clock_ports $corners

# Port delays again, now from the mean arrival of the tree
read_clocked_constraints
set_clock_wires $clock_wire_layer

# Port buffers
# Sign-off wants a buffer between each switching port and its logic. They go
# in after the tree, where the port delays are final, and before repair. The
# nets at the ports are held, so that repair sizes the buffers but never
# removes them.
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
puts "clock: [buffer_bare_ports $port_buffer $unbuffered_ports] port buffers"
set_dont_touch [get_nets $port_buffer_nets]

# Every crossbar output keeps a BUFx4f at its pin, held from repair. Left
# to repair, 171 of them became BUFx2, about 10 ps slower into the pin's
# load (run e10).
set crossbar_buffer [[ord::get_db] findMaster $crossbar_buffer_cell]
foreach name [ports_matching $crossbar_ports] {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $crossbar_buffer
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}
detailed_placement
estimate_parasitics -placement

stage_hook engine_repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

stage_hook clock
report_stage clock
report_clock_tree clock $corners
write_corner_summary clock $corners
save_stage clock
