# hte_engine, scan shift (ps, fF)

# clk_scan
# In shift the top's clock switch drives the engine's clock port from clk_scan.
create_clock -name clk_scan -period 10000 [get_ports clk]
set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Scan shifting
# scan_en is 1 throughout shift, which selects the scan input at every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]

# Every port but the clock, the scan enable and the asynchronous reset
# The top's scan pins have 5,000 ps outside, and the top keeps 1,000 ps for its
# own share of each chain.
set timed_in [get_ports {rst_n mem_phase cfg_* qry_* res_* rd_* resp_* wr_* wack_* xreq_* xres_* bc_* ack_* scan_in} -filter "direction == input"]
set timed_out [all_outputs]
set_input_delay {*}$scan -max 6000 $timed_in
set_input_delay {*}$scan -min 0 $timed_in
set_output_delay {*}$scan -max 6000 $timed_out
set_output_delay {*}$scan -min 0 $timed_out

# Asynchronous reset
# rst_async_n only gates qry_ready and res_valid and stays inactive through
# shift, so it is bounded to one scan cycle and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_async_n]
set_false_path -hold -from [get_ports rst_async_n]
