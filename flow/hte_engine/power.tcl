# Engine power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
# The M6 straps are the supply pins, which the top's M7 straps join from
# above.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid core -layer [lindex $rail_layers 0] -width 0.018 -followpins
add_pdn_stripe -grid core -layer [lindex $rail_layers 1] -width 0.018 -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width 0.12 -spacing 0.072 \
  -pitch $strap_pitch_vertical -offset 0.3

# One VDD and VSS pair sits in the middle of the free part of each period,
# so that the top's bands stay clear.
set strap_width 0.288
set strap_spacing 0.096
set free_middle [expr {$reserved_band + ($reserved_period - $reserved_band) / 2.0}]
add_pdn_stripe -grid core -layer $strap_layer_horizontal -width $strap_width -spacing $strap_spacing \
  -pitch $reserved_period -offset [expr {$free_middle - $strap_width - $strap_spacing / 2.0}]

add_pdn_connect -grid core -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid core -layers [list [lindex $rail_layers 1] $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_vertical $strap_layer_horizontal]

pdngen
