# hte_top, functional mode (ps, fF)

# clk_core
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_mem and clk_cfg
# The dividers are clock gates on the switched core tree, so each divided clock
# is generated at its gate's output. A gate passes one core pulse in two (in
# four), so the clock rises on a core rising edge and is high for the core's
# high phase. Paths to and from clk_core stay timed as synchronous.
create_generated_clock -name clk_mem -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clocks.u_mem_gate.u_cell/GCLK]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -edges {1 2 9} [get_pins u_clocks.u_cfg_gate.u_cell/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_mem]
set_clock_uncertainty -hold 8 [get_clocks clk_mem]
set_clock_uncertainty -setup 100 [get_clocks clk_cfg]
set_clock_uncertainty -hold 8 [get_clocks clk_cfg]

# clk_scan
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 100 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]
# Only the scan side of the clock switch runs on clk_scan in functional
# operation, and its gate stays closed, so clk_scan stops at the gate.
set_case_analysis 0 [get_pins u_clocks.u_switch.u_scan_gate.u_cell/GCLK]

# Test controls
# scan_mode and scan_en are 0 in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]
set mem [at_mean_arrival clk_mem]
set cfg [at_mean_arrival clk_cfg]

# North edge: query and result streams
set_input_delay {*}$core -max 400 [get_ports {qry*_valid qry*_data res*_ready}]
set_input_delay {*}$core -min 0 [get_ports {qry*_valid qry*_data res*_ready}]
set_output_delay {*}$core -max 355 [get_ports qry*_ready]
set_output_delay {*}$core -min 0 [get_ports qry*_ready]
set_output_delay {*}$core -max 400 [get_ports {res*_valid res*_data}]
set_output_delay {*}$core -min 0 [get_ports {res*_valid res*_data}]

# South edge: AXI4 masters
set_input_delay {*}$mem -max 890 [get_ports axi* -filter "direction == input"]
set_input_delay {*}$mem -min 0 [get_ports axi* -filter "direction == input"]
set_output_delay {*}$mem -max 980 [get_ports axi* -filter "direction == output"]
set_output_delay {*}$mem -min 0 [get_ports axi* -filter "direction == output"]

# West edge: register port
set_input_delay {*}$cfg -max 1780 [get_ports cfg_* -filter "direction == input"]
set_input_delay {*}$cfg -min 0 [get_ports cfg_* -filter "direction == input"]
set_output_delay {*}$cfg -max 1780 [get_ports cfg_* -filter "direction == output"]
set_output_delay {*}$cfg -min 0 [get_ports cfg_* -filter "direction == output"]

# West edge: divider phasing
set_input_delay {*}$core -max 400 [get_ports div_sync]
set_input_delay {*}$core -min 0 [get_ports div_sync]

# West edge: scan ports
# Each chain ends on a functional register, so scan_out toggles in functional
# operation too. Nothing outside uses either port in functional operation, so
# each keeps almost the whole core cycle: 100 ps outside, and no port is left
# untimed once the chains are stitched.
set_input_delay {*}$core -max 100 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 100 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# Asynchronous resets
# Each reset is asserted at its pin at any time and released through a
# synchronizer in its own domain. Its assertion must reach the synchronizers
# and the handshake gates within one cycle of that domain.
set_max_delay 888.889 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 1777.778 -ignore_clock_latency -from [get_ports rst_mem_n]
set_max_delay 3555.556 -ignore_clock_latency -from [get_ports rst_cfg_n]
# The release is timed by the synchronizers, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n rst_cfg_n}]

# Scan clock switch
# Its core and scan sides pass their busy flags to each other through
# two-register synchronizers. These crossings are bounded to one core cycle.
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_scan]
set_max_delay 888.889 -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_core]
# The synchronizers take either value, so these crossings have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_scan]
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_core]
