# Wire estimates of the top from the extraction rules ($extraction_rules),
# so that repairs before detailed routing foretell the extracted wires
set_extraction_rules_file $::extraction_rules
