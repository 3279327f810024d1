# Corners, the built clock tree and their reports

# Each corner gets its own cell libraries. Macros with a single view serve
# every corner.
proc read_corner_libraries {corners} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Clock wires are estimated as the layer that carries the trunks. The
# platform's value is for thin lower metal and nearly triples the tree's
# wire resistance.
proc set_clock_wires {layer} {
  set_wire_rc -clock -layer $layer
}

# Port delays count from the mean arrival at the registers, which the
# constraints find only once they know that the tree stands.
proc read_clocked_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc load_clocked_stage {stage corners} {
  read_corner_libraries $corners
  read_db $::results/$stage.odb
  read_clocked_constraints
}

# Worst and total slack of one side at one corner, in ps
proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $ends {
    set total [expr {$total + [$path_end slack]}]
  }
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  }
  set worst ""
  foreach path_end $ends {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return [list NaN 0.0 0]
  }
  set count [expr {$worst < 0 ? [llength $ends] : 0}]
  return [list [expr {$worst * 1e12}] [expr {$total * 1e12}] $count]
}

proc write_corner_summary {stage corners} {
  set channel [open $::results/${stage}_corners.txt w]
  foreach corner $corners {
    foreach side {max min} name {setup hold} {
      lassign [corner_slack $corner $side] worst total count
      puts $channel [format "%s %s wns_ps %.1f tns_ps %.1f failing %d" $corner $name $worst $total $count]
    }
  }
  close $channel
}

# Clock tree reports at each corner
proc report_clock_tree {stage corners} {
  set channel [open $::results/${stage}_clock.rpt w]
  foreach corner $corners {
    puts $channel "corner $corner"
    foreach command [list \
      [list report_clock_latency -scenes $corner -digits 1] \
      [list report_clock_skew -setup -scenes $corner -digits 1] \
      [list report_clock_skew -hold -scenes $corner -digits 1]] {
      with_output_to_variable text $command
      puts $channel $text
    }
  }
  close $channel
}
