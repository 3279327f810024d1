# Top hand-off views at one corner

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/corners.tcl
source $here/back_end.tcl
source $here/setup.tcl
source $here/../handoff.tcl

set corner $::env(CORNER)
set libraries [corner_libraries $corner]
read_top_corner_libraries [list $corner]
read_db $results/final.odb
set spef [write_parasitics $corner]

# The timing model is written in a mode of its own, from the functional
# constraints without input drivers.
set scenes [read_modes $corner $libraries [list \
  [list func [mode_constraints func]] \
  [list shift [mode_constraints shift]] \
  [list model [constraints_without_drivers func]]]]
read_spef $spef
write_arrivals $corner [lrange $scenes 0 3]

# Timing model
# The SRAMs have a typical view only, which the header says.
set lib_file $handoff_dir/${level}_$corner.lib
write_timing_model -scene [dict get $scenes model] -library_name ${level}_$corner $lib_file.next
set channel [open $lib_file.next r]
set text [read $channel]
close $channel
set note "/* Estimates: the FIFO SRAMs ([join $sram_masters {, }]) have one typical timing view,\n\
   which stands in at every corner with a cell derate of 0.90 early and 1.10 late.\n\
   The figures of this view rest on it and are estimates, those of paths through\n\
   the SRAMs above all. */\n"
set at [string first "library (" $text]
if {$at < 0} {
  error "handoff: no library group in $lib_file.next"
}
set channel [open $lib_file w]
puts -nonewline $channel "[string range $text 0 [expr {$at - 1}]]$note[string range $text $at end]"
close $channel
file delete $lib_file.next

if {$corner ne "slow"} {
  exit
}

# Abstract and netlist
# The abstract blocks every layer that the top uses, M1 to M7, over the
# whole die, so a chip routes over it on M8 and above.
write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
write_netlist_with_supplies
