rtl/hte_pkg.sv
rtl/hte_arbiter.sv
rtl/hte_bucket_modify.sv
rtl/hte_channel.sv
rtl/hte_channel_read.sv
rtl/hte_channel_write.sv
rtl/hte_clock_gate.sv
rtl/hte_clock_switch.sv
rtl/hte_clocks.sv
rtl/hte_compare.sv
rtl/hte_crossbar.sv
rtl/hte_crossbar_switch.sv
rtl/hte_dispatch.sv
rtl/hte_engine.sv
rtl/hte_hash.sv
rtl/hte_inflight_table.sv
rtl/hte_owner.sv
rtl/hte_owner_age.sv
rtl/hte_owner_encode.sv
rtl/hte_query_input.sv
rtl/hte_read_port.sv
rtl/hte_regs.sv
rtl/hte_remote_queue.sv
rtl/hte_reset_sync.sv
rtl/hte_response_buffer.sv
rtl/hte_result_output.sv
rtl/hte_sram_256x128.sv
rtl/hte_sram_256x256.sv
rtl/hte_sram_256x32.sv
rtl/hte_sync.sv
rtl/hte_top.sv
rtl/hte_update_queue.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/OR2x2_ASAP7_75t_R.sv
tb/models/fakeram7_256x256.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
tb/hte_tb_pkg.sv
tb/hte_axi_memory.sv
tb/hte_tb.sv
