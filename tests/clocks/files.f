../../rtl/hte_sync.sv
../../rtl/hte_reset_sync.sv
../../rtl/hte_clock_gate.sv
../../rtl/hte_clock_switch.sv
../../rtl/hte_clocks.sv
../../tb/models/ICGx1_ASAP7_75t_R.sv
../../tb/models/OR2x2_ASAP7_75t_R.sv
hte_clocks_tb.sv
