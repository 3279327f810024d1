# Repair of the routed top on extracted wires ($extraction_rules), at most
# two rounds, each of which routes the changed nets again
repair_routed_timing -rounds 2 -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules] \
  -hold_args [list -max_buffer_percent $::hold_buffer_percent]
