# Godwit-HTE top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_256x256 = 8.0
fakeram_256x128 = 5.0
fakeram7_256x32 = 3.0

# Clocks by mode

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# North edge: query and result streams

[[timing.port]]
name = ["qry*_ready"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["qry*", "res*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# South edge: AXI4 masters on clk_mem

[[timing.port]]
name = ["axi*"]
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.980]

# West edge: register port on clk_cfg, divider phasing on clk_core

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.780]
output_ns = [0.0, 1.780]

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.400]

# West edge: scan chains in shift

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput: worst engine, core cycles per bucket read, sustained workload

[[goal]]
figure = "bench_read_interval_cycles"
max = 2.0

# Outline at 52% utilization, from the frozen RTL's synthesis: the top's own
# cells and SRAMs at 52% of the core outside the four engines' outlines, with
# the engines and a 2.16 um margin, 141,236 um2

[[goal]]
figure = "die_area_um2"
max = 141300
