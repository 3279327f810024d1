# hte_engine for synthesis, placement and repair: the functional constraints
# with scan_en left free, so that the shift paths between scan flops get hold
# repair too. Sign-off holds scan_en by case analysis in each mode.
source [file join [file dirname [info script]] hte_engine_func.sdc]
unset_case_analysis [get_ports scan_en]

# Scan enable in the flow
# With scan_en free the shift paths are timed on clk_core here, so scan_en gets
# the budget of the other inputs from the top.
set_input_delay {*}$core -max 444.444 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Reset to the ready and valid outputs
# At the top, rst_core_n crosses the die to engine 3 and comes back as
# res3_valid within one cycle less the 400 ps output budget, which leaves the
# engine about 70 ps of the path (run t11). The functional constraints allow
# it 389 ps, so the back end gets the tighter bound once the tree stands.
if {[info exists ::clock_tree_built]} {
  set_max_delay [expr {70 + 500}] -ignore_clock_latency -from [get_ports rst_async_n] -to [get_ports res_valid]
  set_max_delay [expr {70 + 455}] -ignore_clock_latency -from [get_ports rst_async_n] -to [get_ports qry_ready]
}
