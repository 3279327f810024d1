# Flat timing of the top's clk_core ports at one corner, in the terms of its
# timing view, for compare_handoff_flat.py

set here [file dirname [file normalize [info script]]]
source $here/setup.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set dump_file $handoff/work/flat_ports_$corner.dump
set_thread_count $::env(HANDOFF_THREADS)
file delete -force $dump_file $dump_file.next

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat ports: can't read $path"
  }
  return $path
}

# Design, as in the flat timing check
# The engines link from their netlist, so their timing view is not read.
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  if {![string match ${engine_master}_* [file tail $lib]]} {
    read_liberty [input_file $lib]
  }
}
read_verilog [input_file $handoff/hte_top/hte_top.v]
read_verilog [input_file $handoff/hte_engine/hte_engine.v]
link_design hte_top
read_spef [input_file $handoff/hte_top/hte_top_$corner.spef]
for {set index 0} {$index < 4} {incr index} {
  read_spef -path [format $engine_instance $index] [input_file $handoff/hte_engine/hte_engine_$corner.spef]
}

# Constraints
# The hand-off constraints without input drivers and with the clk_core ports
# at 0 ps from an ideal clk_core edge and no uncertainty, which is how the
# timing view states its arcs.
read_sdc [input_file $handoff/work/hte_top_func_${corner}_compare.sdc]
set_clock_uncertainty 0 [all_clocks]
set buses [dict create]
foreach port [get_ports {qry* res* scan_in* scan_out* div_sync}] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  dict lappend buses $bus $port
}
dict for {bus ports} $buses {
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay 0 -clock clk_core $ports
  } else {
    set_output_delay 0 -clock clk_core $ports
  }
}

set dump [open $dump_file.next w]
puts $dump "design hte_top corner $corner period [get_property [get_clocks clk_core] period]"
dict for {bus ports} $buses {
  set direction [get_property [lindex $ports 0] direction]
  set clocked 0
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    } else {
      set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    }
    foreach path_end $ends {
      set start [get_property $path_end startpoint]
      set end [get_property $path_end endpoint]
      # Register paths only, launched or captured by clk_core
      if {$direction eq "input" && [$end is_top_level_port]} {
        continue
      }
      if {$direction eq "output" && [$start is_top_level_port]} {
        continue
      }
      puts $dump [format "%s %s %s %.3f %s %s" $direction $bus $side [sta::time_sta_ui [$path_end slack]] \
        [get_full_name $start] [get_full_name $end]]
      break
    }
  }
}
puts $dump "end"
close $dump
file rename -force $dump_file.next $dump_file
