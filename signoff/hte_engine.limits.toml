# Godwit-HTE engine partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Outline at 52% utilization, from the frozen RTL's synthesis: 17,204.5 um2,
# rounded up to a row and a column of sites

[[goal]]
figure = "die_area_um2"
max = 17250
