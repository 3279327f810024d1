# Top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $mesh_layer

add_pdn_stripe -grid core -layer [lindex $rail_layers 0] -width 0.018 -followpins
add_pdn_stripe -grid core -layer [lindex $rail_layers 1] -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width 0.12 -spacing 0.072 \
  -pitch $strap_pitch_vertical -offset 1.08
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width 0.288 -spacing 0.096 \
  -pitch $strap_pitch_horizontal -offset 1.08
add_pdn_stripe -grid core -layer $mesh_layer -width 0.544 -spacing 0.544 \
  -pitch $mesh_pitch -offset 2.16

# V6 arrays at the default cut pitch break the cut spacing rule.
set v6_cut_pitch 0.078
add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_vertical $strap_layer_horizontal]
add_pdn_connect -grid core -layers [list $strap_layer_horizontal $mesh_layer] -cut_pitch $v6_cut_pitch

# SRAMs and engines
# Each SRAM gets M5 straps of its own over its M4 supply pins, joined to the
# M6 straps above. A 256x32 SRAM is only 8.36 um wide, and with the core's
# straps alone it was fed through one strap of each net (run t04). The M7
# mesh runs over the engines and meets their M6 supply pins.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [join $sram_masters |] -grid_over_pg_pins
add_pdn_stripe -grid srams -layer $strap_layer_vertical -width 0.12 -spacing 0.072 \
  -pitch $sram_strap_pitch -offset 0.54
add_pdn_connect -grid srams -layers [list M4 $strap_layer_vertical]
add_pdn_connect -grid srams -layers [list $strap_layer_vertical $strap_layer_horizontal]

define_pdn_grid -name engines -voltage_domains CORE -macro -cells $engine_master \
  -halo [list $engine_halo $engine_halo $engine_halo $engine_halo]
add_pdn_connect -grid engines -layers [list M6 $mesh_layer] -cut_pitch $v6_cut_pitch

pdngen
