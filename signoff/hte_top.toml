include = "signoff/hte_top.limits.toml"
design = "designs/hte_top.json"

# The constraint audit walks each of the top's 11,000 ports; on t12 it had not
# ended after the default 60 minutes. Three times every time-out.
patience = 3

# Folder of the engine's timing views; an early run may point it at the views
# of a placed engine (-D engine_views=...)
[vars]
engine_views = "build/hte_engine"

[files]
synth = "build/hte_top/synth.v"
def = "build/hte_top/final.def"
gds = "build/hte_top/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/hte_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_top_shift.sdc"]

# Clocks that run in the other mode too. clk_scan clocks the scan side of the
# clock switch in functional operation, and clk_core the divider phase and the
# core side of the switch in shift.

[[timing.clock]]
name = "clk_scan"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

# Port budgets outside the specification's: scan ports in functional
# operation, and the functional ports and divider phasing in shift

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = ["qry*", "res*", "axi*", "cfg_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["div_sync"]
modes = ["shift"]
input_ns = [0.0, 0.400]

# Power from the sustained workload's steady-state window

[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Hardened engine, placed four times

[[macro]]
name = "hte_engine"
lef = "build/hte_engine/hte_engine.lef"
gds = "build/hte_engine/final.gds"
lib = { slow = "$engine_views/hte_engine_slow.lib", typical = "$engine_views/hte_engine_typical.lib", fast = "$engine_views/hte_engine_fast.lib" }

# FIFO SRAMs

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_engine*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement, and the engines' scan inputs, which the RTL ties to 0, are joined to the top's chains then; with scan_en at 0 the engines do not read them"

# Memory reset with writes owed
# No run of the top's testbench has a write still owed an acknowledgement when
# a memory reset comes, so the write side's flush of owed writes went
# unjudged. This bench holds the B responses on every channel over that reset.

[[extra_bench]]
top = "hte_memory_reset_tb"
files = ["rtl/hte_pkg.sv", "rtl/hte_arbiter.sv", "rtl/hte_bucket_modify.sv", "rtl/hte_channel.sv", "rtl/hte_channel_read.sv", "rtl/hte_channel_write.sv", "rtl/hte_clock_gate.sv", "rtl/hte_clock_switch.sv", "rtl/hte_clocks.sv", "rtl/hte_compare.sv", "rtl/hte_crossbar.sv", "rtl/hte_crossbar_switch.sv", "rtl/hte_dispatch.sv", "rtl/hte_engine.sv", "rtl/hte_hash.sv", "rtl/hte_inflight_table.sv", "rtl/hte_owner.sv", "rtl/hte_owner_age.sv", "rtl/hte_owner_encode.sv", "rtl/hte_query_input.sv", "rtl/hte_read_port.sv", "rtl/hte_regs.sv", "rtl/hte_remote_queue.sv", "rtl/hte_reset_sync.sv", "rtl/hte_response_buffer.sv", "rtl/hte_result_output.sv", "rtl/hte_sram_256x128.sv", "rtl/hte_sram_256x256.sv", "rtl/hte_sram_256x32.sv", "rtl/hte_sync.sv", "rtl/hte_top.sv", "rtl/hte_update_queue.sv", "tests/memory_reset/hte_memory_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# BASE writes during updates
# The bench writes BASE while updates are between their owner's read and
# their replica writes, in a replay of the fault and in random traffic.

[[extra_bench]]
top = "hte_base_switch_tb"
files = ["rtl/hte_pkg.sv", "rtl/hte_arbiter.sv", "rtl/hte_bucket_modify.sv", "rtl/hte_channel.sv", "rtl/hte_channel_read.sv", "rtl/hte_channel_write.sv", "rtl/hte_clock_gate.sv", "rtl/hte_clock_switch.sv", "rtl/hte_clocks.sv", "rtl/hte_compare.sv", "rtl/hte_crossbar.sv", "rtl/hte_crossbar_switch.sv", "rtl/hte_dispatch.sv", "rtl/hte_engine.sv", "rtl/hte_hash.sv", "rtl/hte_inflight_table.sv", "rtl/hte_owner.sv", "rtl/hte_owner_age.sv", "rtl/hte_owner_encode.sv", "rtl/hte_query_input.sv", "rtl/hte_read_port.sv", "rtl/hte_regs.sv", "rtl/hte_remote_queue.sv", "rtl/hte_reset_sync.sv", "rtl/hte_response_buffer.sv", "rtl/hte_result_output.sv", "rtl/hte_sram_256x128.sv", "rtl/hte_sram_256x256.sv", "rtl/hte_sram_256x32.sv", "rtl/hte_sync.sv", "rtl/hte_top.sv", "rtl/hte_update_queue.sv", "tests/base_switch/hte_base_switch_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# Ports that the design leaves constant or unread

[[allow]]
what = "constant_output"
names = ["axi*_araddr[0]", "axi*_araddr[1]", "axi*_araddr[2]", "axi*_araddr[3]", "axi*_araddr[4]", "axi*_araddr[5]",
  "axi*_awaddr[0]", "axi*_awaddr[1]", "axi*_awaddr[2]", "axi*_awaddr[3]", "axi*_awaddr[4]", "axi*_awaddr[5]"]
reason = "buckets are 64-byte aligned, so the low six bits of every AXI address are 0"

[[allow]]
what = "unread_input"
names = ["axi*_bresp[0]", "axi*_rresp[0]"]
reason = "only bit 1 of a response (SLVERR or DECERR) marks an error, so bit 0 is not read"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port addresses 32-bit words, so byte address bits 1:0 are ignored"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n", "rst_cfg_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a synchronizer in every domain that it reaches"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_switch.core_busy*", "u_clocks.u_switch.scan_busy*"]
modes = ["func"]
reason = "the two sides of the scan clock switch see each other's busy flag through two-register synchronizers"
