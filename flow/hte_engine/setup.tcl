# Engine settings

# Outline
set utilization 0.52
set aspect_ratio 1.16
set core_margin 1.08
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
# The top keeps the lowest third of every M6 period for its crossbar and
# bus wires over the engine.
set min_layer M2
set max_layer M6
set reserved_layer M6
set reserved_period 8.64
set reserved_band 2.944

# Pins by edge
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set pins_north {qry_* res_* xreq_* xres_* bc_* ack_*}
set pins_south {rd_* resp_* wr_* wack_*}
set pins_west {clk rst_n rst_async_n mem_phase scan_* cfg_*}
set pin_corner_keepout 2.0

# Power grid
set rail_layers {M1 M2}
set strap_layer_vertical M5
set strap_pitch_vertical 5.4
set strap_layer_horizontal M6
set supply_pin_layer M6

# Scan
set scan_flop {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$}
set scan_twin SDFHx%s_ASAP7_75t_%s
set scan_enable scan_en
set scan_in scan_in
set scan_out scan_out
set scan_chains 4
set scan_strips 8
set scan_exclude {}
set scan_no_chain_end {*u_sync*stage*0*}

# Placement
set place_density 0.62
set crossbar_ports {xreq_* xres_* bc_* ack_*}
set port_register_rows 24
set port_register_share 0.7
