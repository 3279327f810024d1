# Engine floorplan

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/floorplan.tcl
source $here/../lib/scan.tcl
source $here/setup.tcl

read_netlist

# Outline
# The core is sized for the cells, with their scan twins, and the taps at the
# target utilization. A first pass measures the share that the taps take.
lassign [site_size $site] site_width row_height
set cell_area [placement_area $scan_flop $scan_twin]
set tap_share 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {$cell_area / ($utilization - $tap_share)}]
  set core_width [snap [expr {sqrt($core_area / $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_width * $aspect_ratio}] $row_height]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
  set tap_share [expr {[tap_area $tap_cell] / ($core_width * $core_height)}]
  if {$pass == 0} {
    tapcell_ripup -tap_prefix TAP_ -endcap_prefix PHY_EDGE_ROW_
  }
}
set placed_utilization [expr {($cell_area + [tap_area $tap_cell]) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.4f" \
  $cell_area $die_width $die_height $core_width $core_height $placed_utilization]

source $platform/openRoad/make_tracks.tcl

# Bands for the top
set bands [reserve_bands $reserved_layer $reserved_period $reserved_band]
puts "floorplan: $bands bands of $reserved_band um reserved on $reserved_layer"

# Pins
set_io_pin_constraint -pin_names [ports_matching $pins_north] -region top:*
set_io_pin_constraint -pin_names [ports_matching $pins_south] -region bottom:*
set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_keepout

source $here/power.tcl

# Scan flops
set swapped [swap_scan_flops $scan_flop $scan_twin $scan_enable $scan_exclude]
global_connect

stage_hook floorplan
save_stage floorplan
