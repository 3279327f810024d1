# Engine views for the top

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/floorplan.tcl
source $here/../lib/corners.tcl
source $here/setup.tcl

# Each timing view is written in a session with its corner alone. With
# several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
set stage $::env(ENGINE_VIEWS_STAGE)

# The timing view comes from constraints without port drivers, which would
# otherwise count into every arc.
set ::env(SDC) $::env(VIEWS_SDC)
read_corner_libraries [list $corner]
read_db $results/$stage.odb
if {$stage eq "placed"} {
  read_constraints
  estimate_parasitics -placement
} else {
  read_clocked_constraints
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

write_timing_model -library_name ${level}_$corner $results/${level}_$corner.lib
if {$corner ne "slow"} {
  exit
}

# The abstract blocks every layer that the engine uses over its whole
# outline, then opens the reserved M6 bands again for the top's wires.
set lef_file $results/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set die [[ord::get_db_block] getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set free {}
set y 0.0
foreach band [reserved_bands $reserved_layer] {
  lassign $band low high
  lappend free [format "     RECT  0 %.3f %.3f %.3f ;" $y $width $low]
  set y $high
}
lappend free [format "     RECT  0 %.3f %.3f %.3f ;" $y $width $height]

set channel [open $lef_file r]
set text [read $channel]
close $channel
set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $reserved_layer \
  [string trimright [string trimright [format %.3f $width] 0] .] \
  [string trimright [string trimright [format %.3f $height] 0] .]]
if {[string first $whole $text] < 0} {
  error "views: no whole-outline $reserved_layer obstruction in $lef_file to open the bands in"
}
set text [string map [list $whole "    LAYER $reserved_layer ;\n[join $free \n]\n"] $text]
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
puts "views: [llength [reserved_bands $reserved_layer]] $reserved_layer bands left open in $lef_file"
