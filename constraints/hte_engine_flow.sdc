# hte_engine for synthesis, placement and repair: the functional constraints
# with scan_en left free, so that the shift paths between scan flops get hold
# repair too. Sign-off holds scan_en by case analysis in each mode.
source [file join [file dirname [info script]] hte_engine_func.sdc]
unset_case_analysis [get_ports scan_en]
