# hte_top, scan shift (ps, fF)

# clk_scan
# The clock switch drives the whole tree from clk_scan, and the divider gates
# and the channels' bank gates pass it through their test enable, so every
# scan register is on clk_scan.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# clk_core keeps running in shift for the divider phase and the core side of
# the clock switch. The switch's core gate stays closed, so clk_core stops at
# the gate.
set_case_analysis 0 [get_pins u_clocks.u_switch.u_core_gate.u_cell/GCLK]

# Test controls
# scan_mode and scan_en are 1 throughout shift.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The FIFO SRAMs have one timing view for every corner, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set core [at_mean_arrival clk_core]

# Scan chains, and every functional port, which shifts with them
set shifted_in [get_ports {scan_in qry* res* axi* cfg_*} -filter "direction == input"]
set shifted_out [get_ports {scan_out qry* res* axi* cfg_*} -filter "direction == output"]
set_input_delay {*}$scan -max 5000 $shifted_in
set_input_delay {*}$scan -min 0 $shifted_in
set_output_delay {*}$scan -max 5000 $shifted_out
set_output_delay {*}$scan -min 0 $shifted_out

# Divider phasing
set_input_delay {*}$core -max 400 [get_ports div_sync]
set_input_delay {*}$core -min 0 [get_ports div_sync]

# Asynchronous resets
# The resets stay inactive through shift, so their paths are only bounded to
# one scan cycle, which also leaves room for the outputs' scan budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n rst_cfg_n}]
# The release is timed by the synchronizers, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n rst_cfg_n}]

# Divider phase and clock switch
# The phase registers feed the divider gates and the phase copies, and the
# switch's core side feeds the scan side's synchronizer and the gates' test
# enable. In shift the test enable holds the gates open, so these crossings
# are bounded to one core cycle.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_scan]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_core]
# Each side takes either value, so these crossings have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_core]
# div_sync is pulsed only while the resets are held, and rst_core_n stays high
# through shift, so div_sync stays at 0 there. It reaches the switched tree
# only at the phase copies, which take their scan input in shift, so that
# crossing is bounded to one scan cycle, like the resets.
set_max_delay 10000 -ignore_clock_latency -from [get_ports div_sync] -to [get_clocks clk_scan]
