# Read-back timing of a level's hand-off views in one mode and corner, for check_handoff_timing.py

set level $::env(LEVEL)
set dump_file $::env(DUMP)
sta::set_thread_count $::env(THREADS)
file delete -force $dump_file $dump_file.next

proc input_file {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "handoff timing: can't read $path"
  }
  return $path
}

# Design
# The blocks below the level link to their hand-off timing views.
foreach lib $::env(LIBS) {
  read_liberty [input_file $lib]
}
read_verilog [input_file $::env(NETLIST)]
link_design $level

set boxes {}
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    lappend boxes "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $boxes]} {
  error "handoff timing: [llength $boxes] cells have no timing view, first [lrange $boxes 0 4]"
}

# The level's own timing view, read for its syntax and its cell
set models {}
foreach lib $::env(MODELS) {
  set before [lmap library [get_libs *] {get_name $library}]
  read_liberty [input_file $lib]
  foreach library [get_libs *] {
    set name [get_name $library]
    if {$name ni $before} {
      lappend models [list $lib $name [llength [get_lib_cells -quiet $name/$level]]]
    }
  }
}

read_spef [input_file $::env(SPEF)]

# Drivers without parasitics, counted where they have loads
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "handoff timing: can't read the annotation report: [string range $annotation 0 200]"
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
  if {![llength $driver] || $driver eq "NULL"} {
    error "handoff timing: the annotation report names $name, which is no pin or port"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && $net ne "NULL" && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend unannotated $name
  }
}

# Constraints
# The log marks where they are read, so that any warning there fails the
# check. Every object query of the file is then run again on its own, so
# that one that matches nothing without a warning is caught as well.
set sdc_file [input_file $::env(SDC)]
puts "handoff timing: constraints begin"
read_sdc $sdc_file
puts "handoff timing: constraints end"

set channel [open $sdc_file r]
set text [read $channel]
close $channel
set queries {}
set start 0
while {[regexp -indices -start $start {\[(get_\w+|all_\w+)} $text found]} {
  set depth 0
  for {set index [lindex $found 0]} {$index < [string length $text]} {incr index} {
    set char [string index $text $index]
    if {$char eq "\["} {
      incr depth
    } elseif {$char eq "\]"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set query [string range $text [expr {[lindex $found 0] + 1}] [expr {$index - 1}]]
  if {$query ni $queries} {
    lappend queries $query
  }
  set start [expr {$index + 1}]
}
set empty {}
foreach query $queries {
  if {[llength [uplevel #0 $query]] == 0} {
    lappend empty $query
  }
}

set dump [open $dump_file.next w]
puts $dump "design $level mode $::env(MODE) corner $::env(CORNER)"
foreach model $models {
  puts $dump "model [join $model { }]"
}
puts $dump "parasitics unannotated [llength $unannotated] partial $partial"
foreach name [lrange $unannotated 0 9] {
  puts $dump "unannotated $name"
}
puts $dump "queries [llength $queries] empty [llength $empty]"
foreach query $empty {
  puts $dump "empty $query"
}
foreach clock [all_clocks] {
  puts $dump [format "clock %s period %.3f" [get_name $clock] [get_property $clock period]]
}

# Slack
# find_timing_paths crashed sta on the engine's final netlist with its
# parasitics, so the worst ends are read from report_checks.
foreach side {max min} check {setup hold} {
  set worst [worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    error "handoff timing: no $check path is timed"
  }
  puts $dump [format "slack %s wns %.3f tns %.3f failing %d" $check $worst \
    [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
  with_output_to_variable ends {report_checks -path_delay $side -group_path_count 10 -format end -digits 3}
  foreach line [split $ends \n] {
    if {[regexp {^\s*(\S+)(?: \([a-z]+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> endpoint required arrival slack]} {
      puts $dump "path $check $slack $endpoint"
    }
  }
}
puts $dump "end"
close $dump
file rename -force $dump_file.next $dump_file
