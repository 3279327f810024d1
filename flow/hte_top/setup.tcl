# Top settings

# Outline
# Three bands from north to south hold the crossbar, the engines and the
# SRAMs, with the AXI registers in the SRAM band's free columns. The register
# port, clocks and resets sit at the west end. The crossbar band is at least
# what the wires across the busiest cut need, and takes all the height that
# the outline goal leaves.
set utilization 0.52
set die_area_goal 141300
set core_margin 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set crossbar_cut_wires 1238
set crossbar_layers {M4 M6}
set crossbar_track_use 0.7
set reserved_track_use 0.9
set west_strip 10.8
set east_strip 5.4

# Engine row
set engine_master hte_engine
set engine_instance u_engine%d
set engine_orientation R0
set engine_gap 10.8
set engine_halo 1.08
set sram_engine_gap 5.4

# SRAM groups
# The two halves of each FIFO face each other across a logic channel, with
# their pins (the west edge of the macro, on M4) towards it.
set sram_masters {fakeram7_256x256 fakeram_256x128 fakeram7_256x32}
set sram_pairs {{fakeram7_256x256 fakeram7_256x256} {fakeram_256x128 fakeram7_256x32}}
set sram_channel_instance u_channel%d
set sram_halo 1.08
set sram_channel 12.96
set sram_channel_slack 0.01

# Routing
set min_layer M2
set max_layer M7
set max_supply_layer M7

# Pins by edge
set pin_layers_vertical {M5 M7}
set pin_layers_horizontal {M4 M6}
set pins_north {qry* res*}
set pins_south {axi*}
set axi_pin_layers {M5 M7}
set pins_west {clk_core clk_scan rst_* div_sync scan_* cfg_*}
set pin_corner_keepout 2.0

# Power grid
set rail_layers {M1 M2}
set strap_layer_vertical M5
set strap_pitch_vertical 5.4
set strap_layer_horizontal M6
set strap_pitch_horizontal 8.64
set mesh_layer M7
set mesh_pitch 10.8
set sram_strap_pitch 2.16

# Scan
# The divider phase, its start flag, the gate enables and the clock
# switch's own registers run ahead of the switch and stay off the chains.
set scan_flop {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}
set scan_twin SDFHx%s_ASAP7_75t_%s
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains 16
set engine_chains 4
set scan_strips 2
set scan_tail 2
set scan_exclude {u_clocks.phase* u_clocks.started* u_clocks.mem_enable* u_clocks.cfg_enable* u_clocks.u_switch.*}
set scan_no_chain_end {*first_stage* *sampled*0*}

# Placement
set place_density 0.60

# Last stage of the memory reset's synchronizer in the core domain, which
# feeds all four channels
set memory_reset_sync u_clocks.u_mem_reset_core.sampled\[1\]\$_DFF_P_
