include = "signoff/hte_engine.limits.toml"
design = "designs/hte_engine.json"

[files]
synth = "build/hte_engine/synth.v"
def = "build/hte_engine/final.def"
gds = "build/hte_engine/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/hte_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hte_engine_shift.sdc"]

# Port budgets of the partition, derived in doc/constraints.rst

[[timing.port]]
name = ["qry_ready"]
modes = ["func"]
output_ns = [0.0, 0.455]

[[timing.port]]
name = ["qry_*", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n", "mem_phase", "cfg_*", "rd_*", "resp_*", "wr_*", "wack_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444444]
output_ns = [0.0, 0.444444]

[[timing.port]]
name = ["xreq_*", "xres_*", "bc_*", "ack_*"]
modes = ["func"]
input_ns = [0.0, 0.533333]
output_ns = [0.0, 0.711111]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# FIFO SRAMs of the top, which the top's testbench runs around the engine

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the chains stitched after placement"

# Engine alone
# The top's testbench reaches the engine only through the top, which never
# offers a response during the engine's reset or acknowledges one replica's
# writes out of entry order. This bench drives the partition's ports
# directly for those two cases.

[[extra_bench]]
top = "hte_engine_tb"
files = ["rtl/hte_pkg.sv", "rtl/hte_bucket_modify.sv", "rtl/hte_compare.sv", "rtl/hte_dispatch.sv", "rtl/hte_engine.sv", "rtl/hte_hash.sv", "rtl/hte_inflight_table.sv", "rtl/hte_owner.sv", "rtl/hte_owner_age.sv", "rtl/hte_owner_encode.sv", "rtl/hte_query_input.sv", "rtl/hte_read_port.sv", "rtl/hte_remote_queue.sv", "rtl/hte_response_buffer.sv", "rtl/hte_result_output.sv", "rtl/hte_update_queue.sv", "tests/engine_bench/hte_engine_tb.sv"]
plusargs = ["+test=reset_ready", "+test=ack_order", "+test=ack_order_all"]
