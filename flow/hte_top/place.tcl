# Top placement

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/scan.tcl
source $here/../lib/place.tcl
source $here/setup.tcl

load_stage floorplan
source $here/reset.tcl
source $here/crossbar_registers.tcl
source $here/config_stages.tcl
source $here/test_enables.tcl

# Chain i runs from scan_in[i] through a share of the top's flops into
# engine i/4's chain i%4, then through a short tail of flops by the west
# edge to scan_out[i]. The tail keeps the output ports' paths short. The
# other flops are split into four columns of equal count, one for each
# engine, and each column into four slabs.
proc stitch {} {
  global scan_chains engine_chains engine_instance scan_strips scan_tail scan_in scan_out scan_no_chain_end
  set block [ord::get_db_block]

  # tails from the flops nearest the west edge
  set flops {}
  foreach inst [scan_flops] {
    lassign [inst_center $inst] x y
    lappend flops [list $inst $x]
  }
  set pool {}
  set heads {}
  set index 0
  foreach item [lsort -integer -index 1 $flops] {
    if {$index < 4 * $scan_chains * $scan_tail} {
      lappend pool [lindex $item 0]
    } else {
      lappend heads [lindex $item 0]
    }
    incr index
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [nearest_flops $pool "$scan_out\[$chain\]" $scan_tail] tail pool
    dict set tails $chain [guard_chain_end $tail $scan_no_chain_end]
  }
  set heads [concat $heads $pool]

  set engines [expr {$scan_chains / $engine_chains}]
  set column 0
  foreach flops [columns $heads $engines] {
    set engine [$block findInst [format $engine_instance $column]]
    set slab 0
    foreach members [slabs $flops $engine_chains] {
      set chain [expr {$column * $engine_chains + $slab}]
      set order [serpentine $members $scan_strips]
      stitch_chain "$scan_in\[$chain\]" $order "$scan_out\[$chain\]" \
        [$engine findITerm "$scan_in\[$slab\]"] [$engine findITerm "$scan_out\[$slab\]"] [dict get $tails $chain]
      puts "scan: chain $chain, [llength $order] top flops, [$engine getName] chain $slab, [llength [dict get $tails $chain]] tail flops"
      incr slab
    }
    incr column
  }
}

place_design $place_density stitch {
  build_test_enables $::scan_enable
  build_engine_reset_chain
  unbuffer_memory_reset
}

stage_hook place
report_stage placed
check_layout placed
save_stage placed
write_verilog -remove_cells $tap_cell $results/placed.v
