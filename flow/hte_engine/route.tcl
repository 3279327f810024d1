# Engine routing

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/place.tcl
source $here/../lib/corners.tcl
source $here/../lib/route.tcl
source $here/setup.tcl

# Routing settings
set corners {slow fast}
set clock_layer_low M4
set layer_adjustment 0.25
set setup_margin 5
set hold_margin 10
set fill_cells {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

load_clocked_stage clock $corners
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layer_low-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

# Global route
# An overflow stops the stage here, with the congestion report and the
# database kept for a look.
route_globally route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route
write_corner_summary global_route $corners

# Repair on global routes
stage_hook engine_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/route_congestion_repaired.rpt
estimate_parasitics -global_routing
write_corner_summary global_route_repaired $corners

# Fill
# The rows are filled before detailed routing, so that the router sees the
# decap cells' metal.
filler_placement $fill_cells
global_connect
check_placement

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
write_antenna_report route_antennas.rpt

stage_hook route
save_stage route
