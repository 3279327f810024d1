# Top timing ECO on the routed database

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/place.tcl
source $here/../lib/corners.tcl
source $here/../lib/route.tcl
source $here/../lib/scan.tcl
source $here/back_end.tcl
source $here/setup.tcl

# Settings
# The repairs before routing aim at met timing on estimated wires, and the
# routed top of run t23 ended 3.5 ps short at one end, with four ends under
# the 23 ps that t21 kept in hand. This stage times the routed wires in both
# modes and repairs the ends that are closer than these margins, so that
# the top keeps at least t21's margins at sign-off. Timed in the functional
# mode alone, it left an AXI input 1.2 ps short of hold in shift (run t25).
# The typical corner is timed too. The port budgets count from the register
# nearest the mean clock arrival over every corner, and sign-off finds it
# over SS, TT and FF: without TT the stage chose another register in shift
# and saw an AXI input's hold there 6.8 ps better than sign-off (run t25,
# +10.1 ps against +3.3 ps).
set corners {slow typical fast}
set shift_constraints constraints/hte_top_shift.sdc
set shift_corners {shift_slow shift_typical shift_fast}
set clock_layer_low M4
set extraction_rules $platform/rcx_patterns.rules
# Sign-off's extraction of t25's routed top read the worst crossbar link
# 8 ps slower than the stage did (+20.2 ps against +28.2 ps), so the stage
# aims that much further than t21's +23.0 ps. Hold is repaired to 14 ps,
# since sign-off read a broadcast input of the bus register 2 ps worse than
# the stage's 11 ps (run t28), and the west bus register's own shift path
# at 9.2 ps after a repair to 12 ps (run t32).
set eco_setup_margin 40
set eco_hold_margin 14
set eco_setup_target 33
# Sign-off read the hold of the AXI inputs in shift about 7 ps worse than
# this stage, with the same reference register (run t26), and, once those
# were repaired, a query input 1.5 ps worse (run t27). The stage therefore
# times every input that shifts as arriving this much earlier than its
# budget.
set eco_shift_inputs {qry* res* axi* cfg_* scan_in*}
set eco_shift_input_hold 10
set eco_passes 3
set eco_route_calls 3
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# One set of extraction rules serves every corner, so the file is read for
# all of them, in both modes. The port budgets count from the register
# nearest the mean clock arrival, which the extracted wires move, so both
# modes' constraints are read again after them. With the register found on
# the estimates, the ECO saw shift's hold at an AXI input 10.6 ps better
# than sign-off did (run t25).
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::results/$name.spef
  read_spef $::results/$name.spef
  set_mode func
  read_clocked_constraints
  set_mode shift
  read_sdc -mode shift $::shift_constraints
  set_propagated_clock [all_clocks]
  unset_input_delay -clock clk_core [get_ports div_sync]
  set scan [at_mean_arrival clk_scan]
  set_input_delay {*}$scan -min [expr {-$::eco_shift_input_hold}] \
    [get_ports $::eco_shift_inputs -filter "direction == input"]
  set_mode func
}

# Worst slack over both modes, in ps
proc worst_slack_of {side} {
  set worst ""
  foreach mode {shift func} {
    set_mode $mode
    set slack [sta::worst_slack $side]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

load_top_stage route $corners {func shift}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer_low-$max_layer

# Memory reset's last synchronizer stage
# Clocked one tree stage early from the clock stage on, its path to channel
# 3's write counters still missed setup by 3 ps at sign-off, where the stage
# read +7 ps (run t34). It takes its clock one more stage earlier, and the
# router wires the two clock nets again with the repairs.
set memory_reset_clock [[[ord::get_db_block] findInst $memory_reset_sync] findITerm CLK]
set memory_reset_net [$memory_reset_clock getNet]
set memory_reset_upper [[[[$memory_reset_net getFirstOutput] getInst] findITerm A] getNet]
global_route -start_incremental
$memory_reset_clock disconnect
$memory_reset_clock connect $memory_reset_upper
foreach net [list $memory_reset_net $memory_reset_upper] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
puts "eco: $memory_reset_sync clocked from [$memory_reset_upper getName],\
  [route_violations eco_drc.rpt] routing violations"
estimate_parasitics -placement
read_extracted eco_routed
write_corner_summary eco_routed $corners
write_corner_summary eco_routed_shift $shift_corners
report_long_paths $results/eco_routed_long_paths.rpt

# Drivers near the slew limit
# Sign-off's extraction of run t40 read one pin 0.1 ps over the cells' 320 ps
# slew limit, at the end of a long net from an acknowledgement register of
# the smallest drive, where this stage's wires kept it under. repair_design
# with a margin judges the wires from placement here, and on t40 it buffered
# 3,048 nets and left setup 250 ps short. The driver of every net that comes
# within 5% of the limit on the extracted wires is made one size larger in
# place instead, and only its nets are routed again.
set slew_near 304
set_max_transition $slew_near [current_design]
report_check_types -max_slew -violators > $results/eco_slew_near.rpt
set near_pins {}
set near_report [open $results/eco_slew_near.rpt]
foreach line [split [read $near_report] "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    lappend near_pins $name
  }
}
close $near_report
set_max_transition 320 [current_design]

# Drive strength of a kit cell name (xp5, x1, x1p5, x12f), as a number
proc drive_of {size} {
  return [string map {p .} [expr {[string index $size 0] eq "p" ? "0$size" : $size}]]
}

# Whether a cell is barred from the flow
proc dont_use {name} {
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next larger cell of the same family and flavour, or nothing
proc next_drive {master} {
  set size_pattern {(p?[0-9]+(?:p[0-9]+)?)(f?)}
  if {![regexp "^(.+x)$size_pattern\(_ASAP7_75t_\\w+)\$" $master -> head size flavour suffix]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells */$head*$suffix] {
    set name [get_property $cell name]
    if {![regexp "^[string map {. \\.} $head]$size_pattern[string map {. \\.} $suffix]\$" $name -> other other_flavour]
        || $other_flavour ne $flavour || [drive_of $other] <= [drive_of $size]
        || [dont_use $name]} {
      continue
    }
    if {$best eq "" || [drive_of $other] < [drive_of $best_size]} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

remove_fillers
global_route -start_incremental
set resized {}
foreach name $near_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: slew: no pin $name"
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set inst_name [get_full_name $inst]
    if {$inst_name in $resized} {
      continue
    }
    set master [get_property $inst ref_name]
    set larger [next_drive $master]
    if {$larger eq ""} {
      puts "eco: slew: no larger cell than $master for $inst_name"
      continue
    }
    replace_cell $inst $larger
    lappend resized $inst_name
    puts "eco: slew: $inst_name from $master to $larger for $name"
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
detailed_placement
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
puts "eco: slew: [llength $near_pins] pins within $slew_near ps, [llength $resized] drivers made larger,\
  [route_violations eco_drc.rpt] routing violations"
read_extracted eco_slew

# Repairs on the routed wires
# Fill comes out so that a resized or new cell finds room, and goes back
# once the cells are legal. The router keeps every sound wire and routes
# only what the repairs cut or added; a call that stops with violations
# left is followed by another, which goes on from its wires. Hold is mostly
# repaired before routing, with a larger margin, and here only at the ends
# that miss this margin. Left to keep slack in hand at the others too, the
# repair added 5,347 buffers for 152 ends under the margin on t23's layout
# and 4,544 for one end on t25's, and the router could not close around
# them. The routed
# wires of a repaired net differ from the repair's estimate, so a pass that
# leaves an end under the target on extracted wires is followed by another.
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set setup [worst_slack_of -max]
  set hold [worst_slack_of -min]
  puts [format "eco: pass %d starts at setup %.1f ps, hold %.1f ps" $pass $setup $hold]
  if {$setup >= $eco_setup_target && $hold >= $eco_hold_margin} {
    break
  }
  remove_fillers
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  detailed_placement
  check_placement
  filler_placement $fill_cells
  global_connect
  for {set call 1} {$call <= $eco_route_calls} {incr call} {
    detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer $min_layer \
      -top_routing_layer $max_layer -verbose 1
    set violations [route_violations eco_drc.rpt]
    puts "eco: pass $pass, routing call $call left $violations violations"
    if {$violations == 0} {
      break
    }
  }
  read_extracted eco_pass$pass
}

report_stage eco
write_corner_summary eco $corners
write_corner_summary eco_shift $shift_corners

stage_hook top_eco
save_stage eco
