# Top final database and its reports

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/place.tcl
source $here/../lib/corners.tcl
source $here/../lib/route.tcl
source $here/../lib/scan.tcl
source $here/back_end.tcl
source $here/setup.tcl

set corners {slow fast}

# Cells and their area without fill, decap and tap cells
proc design_cell_figures {fill_patterns} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller] || [matches_any [$master getName] $fill_patterns]} {
      continue
    }
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $count $area]
}

load_top_stage eco $corners
check_placement

# Final database
# Extraction drops the router's patches, so the database and the DEF are
# written before it.
stage_hook top_finish
save_stage final
write_verilog -remove_cells [list $tap_cell FILLER* DECAP*] $results/final.v

# Checks of the routed design
set violations [route_violations final_drc.rpt]
set antennas [write_antenna_report final_antennas.rpt]
check_layout final

# Timing on extracted wires, read back for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner $corners {
  read_spef -corner $corner $results/final.spef
}
report_stage final
report_clock_tree final $corners
report_sram_clocks final $corners $sram_masters
write_corner_summary final $corners
with_output_to_variable text {report_checks -path_delay max -through [get_ports rst_core_n] -format full -digits 1}
set channel [open $results/final_reset.rpt w]
puts $channel $text
close $channel

lassign [design_cell_figures {TAPCELL* FILLER* DECAP*}] cells cell_area
set summary [open $results/final_summary.txt a]
puts $summary "placed_cells $cells"
puts $summary [format "placed_cell_area_um2 %.1f" $cell_area]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
