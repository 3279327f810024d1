# Flat timing of one level in one mode and corner, for check_flat_timing.py

set level $::env(LEVEL)
set dump_file $::env(DUMP)
set_thread_count $::env(THREADS)
file delete -force $dump_file $dump_file.next

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat timing: can't read $path"
  }
  return $path
}

# Design
# Only the cells' and SRAMs' libraries are read, so each block links from
# its own netlist and never as its timing view.
foreach lib $::env(LIBS) {
  read_liberty [input_file $lib]
}
foreach netlist $::env(NETLISTS) {
  read_verilog [input_file $netlist]
}
link_design $level

# The link makes an empty box of any cell that has neither a module nor a
# library cell, and the timer then passes it by without a word.
set boxes {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $boxes]} {
  error "flat timing: [llength $boxes] cells have no timing view, first [lrange $boxes 0 4]"
}

# Parasitics of the level, then each block's at its instance
read_spef [input_file $::env(SPEF)]
foreach item $::env(BLOCK_SPEFS) {
  lassign [split $item =] instance spef
  if {[llength [get_cells -quiet $instance/*]] == 0} {
    error "flat timing: no cells under $instance"
  }
  read_spef -path $instance [input_file $spef]
}

# Drivers without parasitics, or with some of their loads left out
# The timer lists an unconnected output, such as an adder's unused carry,
# among the drivers without, so only those with loads count. A net whose
# name differs between a netlist and its parasitics is left out in part.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat timing: can't read the annotation report: [string range $annotation 0 200]"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    error "flat timing: the annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend unannotated $name
  }
}

# Constraints
# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc [input_file $::env(SDC)]
set_propagated_clock [all_clocks]

set dump [open $dump_file.next w]
puts $dump "design $level mode $::env(MODE) corner $::env(CORNER)"
puts $dump "parasitics unannotated [llength $unannotated] partial $partial"
foreach name [lrange $unannotated 0 9] {
  puts $dump "unannotated $name"
}
foreach clock [all_clocks] {
  puts $dump [format "clock %s period %.3f generated %d" [get_name $clock] [get_property $clock period] \
    [get_property $clock is_generated]]
}

# Slack
set worst_paths 10
foreach side {max min} check {setup hold} {
  if {![llength [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]} {
    error "flat timing: no $check path is timed"
  }
  puts $dump [format "slack %s wns %.3f tns %.3f failing %d" $check [worst_slack -$side] \
    [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $worst_paths \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $dump [format "path %s %.3f %s %s" $check [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# Clock arrival at a register's clock pin for one clock edge, early and
# late, in ps from the edge. The pin normally sees the edge with its own
# sense, and the other sense only behind an inverting tree.
proc clock_arrival {pin clock mark offset} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "\["} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> name edge \
        rise_early rise_late fall_early fall_late]} {
      error "flat timing: can't read the arrival at [get_full_name $pin]: $line"
    }
    if {$name ne $clock || $edge ne $mark} {
      continue
    }
    set choices [list [list $rise_early $rise_late] [list $fall_early $fall_late]]
    if {$mark eq "v"} {
      set choices [lreverse $choices]
    }
    foreach choice $choices {
      lassign $choice early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        set found [list [expr {$early - $offset}] [expr {$late - $offset}]]
        break
      }
    }
  }
  return $found
}

# Registers by clock
# A register belongs to each clock that reaches its clock pin at its active
# edge. SRAMs count as registers, clock gates do not.
set clock_registers [dict create]
set instance_registers [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [$clock waveform] rise fall
  foreach option {-rise_clock -fall_clock} mark {^ v} edge_time [list $rise $fall] {
    set offset [sta::time_sta_ui $edge_time]
    foreach pin [all_registers $option $clock -clock_pins -edge_triggered] {
      set inst [$pin instance]
      if {[get_property $inst is_clock_gate]} {
        continue
      }
      set arrival [clock_arrival $pin $name $mark $offset]
      if {![llength $arrival]} {
        continue
      }
      set kind [expr {[get_property $inst is_memory] ? "memory" : "flop"}]
      puts $dump [format "register %s %s %.3f %.3f %s" $name [get_full_name $pin] {*}$arrival $kind]
      dict lappend clock_registers $name $pin
      dict lappend instance_registers [get_full_name $inst] [list $name $pin]
    }
  }
}

# Timing graph walks across the hierarchy
# Only the arcs that the timer keeps are followed, and clock networks are
# not entered.
proc followed {edge} {
  expr {[$edge role] in {wire combinational} && ![$edge is_disabled_constant]
    && ![$edge is_disabled_loop] && ![$edge is_disabled_constraint]}
}

# Clock pins of the registers that launch into a pin
proc launching_pins {pin} {
  set found {}
  set stack [$pin vertices]
  set seen [dict create]
  while {[llength $stack]} {
    set stack [lassign $stack vertex]
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        lappend found [$edge from_pin]
        continue
      }
      set from [$edge from]
      if {![followed $edge] || [dict exists $seen $from] || [$from is_clock]} {
        continue
      }
      dict set seen $from 1
      lappend stack $from
    }
    $edges finish
  }
  return $found
}

# Pins where the paths from a pin end, such as register and SRAM inputs
proc reached_pins {pin} {
  set found {}
  set stack [$pin vertices]
  set seen [dict create]
  while {[llength $stack]} {
    set stack [lassign $stack vertex]
    set edges [$vertex out_edge_iterator]
    set leaf 1
    while {[$edges has_next]} {
      set edge [$edges next]
      set to [$edge to]
      if {![followed $edge] || [$to is_clock]} {
        continue
      }
      set leaf 0
      if {![dict exists $seen $to]} {
        dict set seen $to 1
        lappend stack $to
      }
    }
    $edges finish
    if {$leaf} {
      lappend found [$vertex pin]
    }
  }
  return $found
}

# Crossings
# Every register of a generated clock is walked back to the registers that
# launch into it and forward to those that it launches into. A pair with a
# register of another clock is a crossing.
proc clocks_of {instance_name} {
  if {[dict exists $::instance_registers $instance_name]} {
    return [dict get $::instance_registers $instance_name]
  }
  return {}
}

set crossings [dict create]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  if {![dict exists $clock_registers $name]} {
    continue
  }
  foreach pin [dict get $clock_registers $name] {
    set pin_name [get_full_name $pin]
    set inst [$pin instance]
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $input is_register_clock] || [get_property $input is_clock]} {
        continue
      }
      foreach launch [launching_pins $input] {
        foreach entry [clocks_of [get_full_name [$launch instance]]] {
          lassign $entry launch_clock launch_pin
          if {$launch_clock ne $name && [get_full_name $launch_pin] eq [get_full_name $launch]} {
            dict set crossings "$launch_clock [get_full_name $launch] $name $pin_name" 1
          }
        }
      }
    }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      foreach reached [reached_pins $output] {
        if {[get_property $reached is_register_clock] || [get_property $reached is_clock]} {
          continue
        }
        foreach entry [clocks_of [get_full_name [$reached instance]]] {
          lassign $entry capture_clock capture_pin
          if {$capture_clock ne $name} {
            dict set crossings "$name $pin_name $capture_clock [get_full_name $capture_pin]" 1
          }
        }
      }
    }
  }
}
foreach pair [dict keys $crossings] {
  puts $dump "crossing $pair"
}

puts $dump "end"
close $dump
file rename -force $dump_file.next $dump_file
