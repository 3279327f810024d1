# Engine hand-off views at one corner
# The abstract and the timing views are the flow's own and are copied.

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/corners.tcl
source $here/setup.tcl
source $here/../handoff.tcl

set corner $::env(CORNER)
read_corner_libraries [list $corner]
read_db $results/final.odb
set spef [write_parasitics $corner]

set libraries [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)]
set scenes [read_modes $corner $libraries [list \
  [list func [mode_constraints func]] \
  [list shift [mode_constraints shift]]]]
read_spef $spef
write_arrivals $corner $scenes

if {$corner eq "slow"} {
  write_netlist_with_supplies
}
