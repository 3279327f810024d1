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
set hold_margin 10
set port_buffer_cell BUFx4f_ASAP7_75t_R
set unbuffered_ports {clk}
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
detailed_placement
report_clock_tree clock_built $corners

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
detailed_placement
estimate_parasitics -placement

repair_timing -setup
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
