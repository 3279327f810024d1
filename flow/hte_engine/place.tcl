# Engine placement

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/scan.tcl
source $here/../lib/place.tcl
source $here/setup.tcl

load_stage floorplan

# Chains run through horizontal slabs of equal count, each in a serpentine
# of an even number of strips, so that they start and end at the west edge
# where the scan ports are.
proc stitch {} {
  global scan_chains scan_strips scan_in scan_out scan_no_chain_end
  set chain 0
  foreach slab [slabs [scan_flops] $scan_chains] {
    set order [guard_chain_end [serpentine $slab [expr {$scan_strips / $scan_chains}]] $scan_no_chain_end]
    stitch_chain "$scan_in\[$chain\]" $order "$scan_out\[$chain\]"
    puts "scan: chain $chain of [llength $order] flops"
    incr chain
  }
}

place_design $place_density stitch

stage_hook place
report_stage placed
check_layout placed
save_stage placed
write_verilog -remove_cells $tap_cell $results/placed.v
