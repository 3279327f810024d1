# hte_engine, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan held off
# scan_en is 0 in functional operation, which selects the functional data at every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The timing views are written without the drivers, which the abstract would
# otherwise count into every arc (see hte_engine_views.sdc).
if {![info exists ::views_without_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets from the mean clock arrival, derived in doc/constraints.rst
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Query and result streams, wired through the top to its north pins
# Each budget is the top pin's plus 100 ps for the port buffer and the wires
# across the crossbar band.
set_input_delay {*}$core -max 500 [get_ports {qry_valid qry_data res_ready}]
set_input_delay {*}$core -min 0 [get_ports {qry_valid qry_data res_ready}]
set_output_delay {*}$core -max 455 [get_ports qry_ready]
set_output_delay {*}$core -min 0 [get_ports qry_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data}]

# Reset, phase and hash matrix writes from the west end of the top
set_input_delay {*}$core -max 444.444 [get_ports {rst_n mem_phase cfg_valid cfg_row cfg_data}]
set_input_delay {*}$core -min 0 [get_ports {rst_n mem_phase cfg_valid cfg_row cfg_data}]

# Channel links: read port, response, replica write and acknowledgement
# The channel sits right below the engine, so each side keeps half the cycle.
set channel_in [get_ports {rd_* resp_* wr_* wack_*} -filter "direction == input"]
set channel_out [get_ports {rd_* resp_* wr_* wack_*} -filter "direction == output"]
set_input_delay {*}$core -max 444.444 $channel_in
set_input_delay {*}$core -min 0 $channel_in
set_output_delay {*}$core -max 444.444 $channel_out
set_output_delay {*}$core -min 0 $channel_out

# Crossbar links: update requests and results, broadcast, acknowledgements
# These run across the engine row, so the top takes most of the cycle. Every
# output comes from a register at the port.
set crossbar_in [get_ports {xreq_* xres_* bc_* ack_*} -filter "direction == input"]
set crossbar_out [get_ports {xreq_* xres_* bc_* ack_*} -filter "direction == output"]
set_input_delay {*}$core -max 533.333 $crossbar_in
set_input_delay {*}$core -min 0 $crossbar_in
set_output_delay {*}$core -max 711.111 $crossbar_out
set_output_delay {*}$core -min 0 $crossbar_out

# Scan ports
# Each chain ends on a functional register, so scan_out toggles in functional
# operation too. Both scan ports take half the cycle so that no port is left
# untimed once the chains are stitched.
set_input_delay {*}$core -max 444.444 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 444.444 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Asynchronous reset
# rst_async_n is the core reset as it stands at the top's pin and only gates
# qry_ready and res_valid. Its assertion must reach them within one core cycle,
# and its release is timed by the top's synchronizer, so it has no hold check.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_async_n]
set_false_path -hold -from [get_ports rst_async_n]
