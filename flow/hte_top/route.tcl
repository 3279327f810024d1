# Top routing

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/place.tcl
source $here/../lib/corners.tcl
source $here/../lib/route.tcl
source $here/../lib/scan.tcl
source $here/back_end.tcl
source $here/setup.tcl

# Routing settings
# The raw core reset gates the handshake outputs of the far engines within
# one cycle less the output budget, the synchronized one meets the engines'
# own reset trees, and the write acknowledgements run from
# engine to engine with no register in the top. Their nets and repeaters
# keep to the fast upper layers. M7 runs north and south in this kit, so
# the long runs east and west take M6.
set corners {slow fast}
set clock_layer_low M4
set layer_adjustment 0.25
# The top has no cell pins on M6 and M7, and in the crossbar band M6 is the
# only east-west layer above M4, so the router keeps less of them in reserve.
# With 25% everywhere the busiest cut ended its global route 3,791 tracks
# over (run t22).
set upper_layers M6-M7
set upper_layer_adjustment 0.10
# Hold is repaired here on global routes with 3 ps more than the 10 ps
# margin that the engine's flow keeps, because the routed top of run t23
# ended 2 ps under the margin aimed at (+8.0 ps at FF).
set hold_margin 13
set hold_buffer_percent 40
set repair_area_per_period 20
set extraction_rules $platform/rcx_patterns.rules
set fast_layers M6-M7
set fast_ports {rst_core_n}
set fast_pins {u_engine*/ack_out_* u_engine*/ack_in_*}
set fast_reset_pins {u_engine*/rst_n}

# Long nets keep off M2 and M3, whose wires have two to four times the
# resistance of M4 to M7, which the estimates before routing take as the
# average. These are mostly the crossbar's links between engines. A limit
# of 30 um took 17,792 nets up, crowded M4 and made the crossbar slower.
set long_net_length 60
set long_net_layers M4-M7
set port_buffer_cell BUFx4f_ASAP7_75t_R
set unbuffered_ports {clk_core clk_scan}
set shift_constraints constraints/hte_top_shift.sdc
set shift_corners {shift_slow shift_fast}
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

load_top_stage clock $corners {func shift}

# Port buffers
# Every switching port gets a buffer.
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
puts "route: [buffer_bare_ports $port_buffer $unbuffered_ports] port buffers"
detailed_placement
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer_low-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
set_global_routing_layer_adjustment $upper_layers $upper_layer_adjustment
set fast_nets [concat [fast_net_names $fast_ports $fast_pins] [fast_net_names {} $fast_reset_pins]]
puts "route: [llength $fast_nets] nets on $fast_layers"
set long_nets {}
foreach net [long_nets $long_net_length] {
  if {$net ni $fast_nets} {
    lappend long_nets $net
  }
}
puts "route: [llength $long_nets] nets of $long_net_length um or more on $long_net_layers"
stage_hook top_fast_nets
stage_hook top_repair
stage_hook top_estimates

# The acknowledgements' repeaters stood every 20 um or so, a chain of 24
# cells and 595 ps across the die (run t05). They are taken out and the
# chains buffered again for their upper layers, for slew first, since the
# valid lines have slack and setup repair alone left them unbuffered.
set chain_buffers [repeaters_on [fast_net_names {} $fast_pins]]
puts "route: [llength $chain_buffers] repeaters taken off the acknowledgements"
if {[llength $chain_buffers]} {
  remove_buffers {*}$chain_buffers
}
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Global route
# An overflow stops the stage here, with the congestion report and the
# database kept for a look.
route_globally route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
write_corner_summary global_route $corners
write_corner_summary global_route_shift $shift_corners

# Repair on global routes
# No repair of slew and load here: its buffers on global routes took the
# worst slack from -78 to -140 ps through detours (run t04). It runs once
# on the estimates above instead.
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_stage global_route_repaired
write_corner_summary global_route_repaired $corners
write_corner_summary global_route_repaired_shift $shift_corners

# Fill
# The rows are filled before detailed routing, so that the router sees the
# decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
write_antenna_report route_antennas.rpt

stage_hook top_route
save_stage route
