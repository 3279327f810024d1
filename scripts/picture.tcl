# Picture of a level: placed, or with its routing when ROUTING is 1. It reads
# the DEF alone and is not part of the flow, so a change here redoes no stage.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  if {[info exists ::env(ROUTING)] && $::env(ROUTING) eq "1"} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible true
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::env(IMAGE)
}
gui::show $view false
