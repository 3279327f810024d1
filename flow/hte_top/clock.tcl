# Top clock tree

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/place.tcl
source $here/../lib/corners.tcl
source $here/../lib/scan.tcl
source $here/back_end.tcl
source $here/setup.tcl
source $here/test_enables.tcl

# Clock tree settings
# The tree is built on M4 and up and estimated as M5, which carries its
# trunks. The tree gets no skew on purpose, because the crossbar runs both
# ways between every pair of engines, so a skew that helps one direction
# costs the other.
set back_end_corners {slow fast}
set clock_layer_low M4
set clock_wire_layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 0
set clock_sink_slew 60
set hold_margin 10
set hold_buffer_percent 40
set repair_area_per_period 20
set setup_margin 50
set extraction_rules $platform/rcx_patterns.rules
set sram_clock_pin clk
set scan_clock_gate u_clocks.u_switch.u_scan_gate.u_cell
set shift_constraints constraints/hte_top_shift.sdc
set shift_corners {shift_slow shift_fast}

read_top_corner_libraries $back_end_corners
read_db $results/placed.odb
keep_test_enables 1
read_constraints
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer_low-$max_layer
set_clock_wires $clock_wire_layer
estimate_parasitics -placement

# One tree from clk_core through the scan clock switch to the engines, the
# top's registers and the divider gates, whose branches are balanced with
# the rest. The engines' clock pins count with the insertion delay of their
# timing view.
set detached [detach_sram_clocks $sram_masters $sram_clock_pin]
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew
attach_sram_clocks $detached $clock_buffer $sram_clock_pin
follow_bypass_gates

# Scan side of the clock switch
# The tree leaves the scan clock gate alone, since it is held still in
# functional mode, and its small cell drove the wire to the switch's OR cell
# with a slew of 260 ps. A clock buffer beside it drives that wire, so that
# shift is timed on a tree like the functional one.
set scan_gate [[ord::get_db_block] findInst $scan_clock_gate]
lassign [inst_center $scan_gate] x y
set scan_clock_net [[$scan_gate findITerm GCLK] getNet]
split_net $scan_clock_net load scan_clock_buffer [[ord::get_db] findMaster $clock_buffer] $x $y
$scan_clock_net setSigType CLOCK
[[ord::get_db_block] findNet scan_clock_buffer_net] setSigType CLOCK
estimate_parasitics -placement
detailed_placement
report_clock_tree clock_built $back_end_corners

# Port delays again, now from the mean arrival of the tree, in both modes
# The estimates of the long crossbar links were 200 ps short of global
# routing, so setup is repaired with a margin, on estimates that follow the
# extraction rules.
read_top_modes $back_end_corners
stage_hook top_repair
set_clock_wires $clock_wire_layer
stage_hook top_estimates
estimate_parasitics -placement
source $here/sram_clocks.tcl
report_sram_clocks clock_built $back_end_corners $sram_masters
write_corner_summary clock_built $back_end_corners
write_corner_summary clock_built_shift $shift_corners

# Hold is repaired with both corners and both modes loaded. The router's
# timer keeps each corner's latency of the divided clocks apart, which the
# stage's reports show, so no session of its own is needed for the fast
# corner.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
global_connect
estimate_parasitics -placement

stage_hook top_clock
report_stage clock
report_clock_tree clock $back_end_corners
report_sram_clocks clock $back_end_corners $sram_masters
write_corner_summary clock $back_end_corners
write_corner_summary clock_shift $shift_corners
save_stage clock
