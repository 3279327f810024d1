# hte_top for synthesis, placement and repair: the functional constraints with
# scan_en left free, so that the shift paths between scan flops get hold repair
# too. Sign-off holds scan_en by case analysis in each mode.
source [file join [file dirname [info script]] hte_top_func.sdc]
unset_case_analysis [get_ports scan_en]

# Scan enable in the flow
# With scan_en free the shift paths are timed on clk_core here. scan_en must
# reach every scan flop within one core cycle, which is more than shift at
# 100 MHz needs, so its tree is built for the functional clock.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
