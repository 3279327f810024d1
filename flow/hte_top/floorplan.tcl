# Top floorplan

set here [file dirname [file normalize [info script]]]
source $here/../lib/setup.tcl
source $here/../lib/floorplan.tcl
source $here/../lib/scan.tcl
source $here/setup.tcl

read_netlist

proc instances_of {master_names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $master_names} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set result {}
  foreach item [lsort -dictionary -index 0 $found] {
    lappend result [lindex $item 1]
  }
  return $result
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Macros by master
set engines [instances_of $engine_master]
if {[llength $engines] != 4} {
  error "floorplan: [llength $engines] instances of $engine_master, four wanted"
}
lassign [size_of [lindex $engines 0]] engine_width engine_height
set srams [instances_of $sram_masters]
set sram_height 0.0
foreach sram $srams {
  set sram_height [expr {max($sram_height, [lindex [size_of $sram] 1])}]
}

# Crossbar band
# The wires that cross the busiest vertical cut use the engine's reserved M6
# tracks first, and the band carries the rest on its horizontal layers.
lassign [site_size $site] site_width row_height
set tech [ord::get_db_tech]
set reserved_layer [$tech findLayer M6]
set blocked 0.0
foreach box [[[lindex $engines 0] getMaster] getObstructions] {
  if {[$box getTechLayer] eq $reserved_layer} {
    set blocked [expr {$blocked + [microns [$box getDY]]}]
  }
}
set reserved_tracks [expr {int(($engine_height - $blocked) / [microns [$reserved_layer getPitch]])}]
set tracks_per_micron 0.0
foreach name $crossbar_layers {
  set tracks_per_micron [expr {$tracks_per_micron + 1.0 / [microns [[$tech findLayer $name] getPitch]]}]
}
set band_wires [expr {$crossbar_cut_wires - $reserved_track_use * $reserved_tracks}]
set band_needed [snap [expr {$band_wires / ($crossbar_track_use * $tracks_per_micron)}] $row_height]

# Outline from the bands
# The crossbar band gets the rows that the outline goal leaves over the
# engines and the SRAMs.
set core_width [snap [expr {$west_strip + 4 * $engine_width + 3 * $engine_gap + $east_strip}] $site_width]
set die_width [expr {$core_width + 2 * $core_margin}]
set rows [expr {int(floor(($die_area_goal / $die_width - 2 * $core_margin) / $row_height + 1e-9))}]
set core_height [expr {$rows * $row_height}]
set crossbar_band [expr {$core_height - $sram_height - $sram_engine_gap - $engine_height}]
puts [format "floorplan: %d reserved tracks over an engine, crossbar band %.2f um, %.2f um needed for %.0f wires" \
  $reserved_tracks $crossbar_band $band_needed $band_wires]
if {$crossbar_band < $band_needed} {
  error [format "floorplan: the outline goal leaves %.2f um for the crossbar band, %.2f um needed" $crossbar_band $band_needed]
}
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set sram_y $core_margin
set engine_y [expr {$sram_y + $sram_height + $sram_engine_gap}]
puts [format "floorplan: die %.3f x %.3f um, engines %.3f x %.3f um at y %.3f, SRAMs at y %.3f" \
  $die_width $die_height $engine_width $engine_height $engine_y $sram_y]

# Engine row
set columns {}
set index 0
foreach engine $engines {
  set x [expr {$core_margin + $west_strip + $index * ($engine_width + $engine_gap)}]
  place_macro -macro_name [$engine getName] -location [list $x $engine_y] -orientation $engine_orientation
  lappend columns [microns [[$engine getBBox] xMin]]
  incr index
}

# SRAM groups
# In each pair the west macro is mirrored, so that its pins face east
# across the channel to the pins of the east one.
set channel_pattern "^[string map {%d ([0-9]+)} $sram_channel_instance]\\."
for {set group 0} {$group < 4} {incr group} {
  set members {}
  foreach sram $srams {
    if {[regexp $channel_pattern [$sram getName] -> channel] && $channel == $group} {
      lappend members $sram
    }
  }
  set pairs {}
  set width 0.0
  foreach masters $sram_pairs {
    set pair {}
    foreach master $masters {
      foreach sram $members {
        if {[[$sram getMaster] getName] eq $master && $sram ni $pair} {
          lappend pair $sram
          break
        }
      }
    }
    if {[llength $pair] != 2} {
      error "floorplan: channel $group lacks an SRAM pair of $masters"
    }
    lappend pairs $pair
    set width [expr {$width + [lindex [size_of [lindex $pair 0]] 0] + $sram_channel + [lindex [size_of [lindex $pair 1]] 0]}]
  }
  set margin [expr {($engine_width - $width) / 4.0}]
  set x [expr {[lindex $columns $group] + $margin}]
  foreach pair $pairs {
    lassign $pair west east
    lassign [size_of $west] west_width west_height
    lassign [size_of $east] east_width east_height
    place_macro -macro_name [$west getName] -location [list $x [expr {$sram_y + $sram_height - $west_height}]] -orientation MY
    # The placer moves a macro by up to a few nanometres to its grid, so the
    # east one is asked for a channel a little narrower than the limit.
    set x [expr {[microns [[$west getBBox] xMax]] + $sram_channel - $sram_channel_slack}]
    place_macro -macro_name [$east getName] -location [list $x [expr {$sram_y + $sram_height - $east_height}]] -orientation R0
    set x [expr {$x + $east_width + 2 * $margin}]
  }
}

# Rows around the macros, and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

source $here/power.tcl

# AXI pins in the free columns
# Each channel's AXI pins stand on the south edge only where no SRAM of its
# group does, so that the wire from a pin to its register in the SRAM band's
# free columns runs straight north. They are spread in name order over the
# tracks of both layers there that no supply strap covers, so that each bus
# stays together.
proc strap_spans {layer_name} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq $layer_name && [$box getDY] > [$box getDX]} {
          lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
        }
      }
    }
  }
  return $spans
}

proc track_slots {layer_name left right spans} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set pitch [microns [$layer getPitch]]
  set slots {}
  foreach x [$grid getGridX] {
    set x [microns $x]
    if {$x < $left || $x > $right} {
      continue
    }
    set free 1
    foreach span $spans {
      if {$x > [lindex $span 0] - $pitch && $x < [lindex $span 1] + $pitch} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $x $layer_name]
    }
  }
  return $slots
}

foreach layer $axi_pin_layers {
  dict set straps $layer [strap_spans $layer]
}
for {set column 0} {$column < 4} {incr column} {
  set left [lindex $columns $column]
  set south_left [expr {$column == 0 ? $pin_corner_keepout : $left - $engine_gap / 2.0}]
  set south_right [expr {$column == 3 ? $die_width - $pin_corner_keepout : $left + $engine_width + $engine_gap / 2.0}]
  set occupied {}
  foreach sram $srams {
    set box [$sram getBBox]
    set x0 [microns [$box xMin]]
    set x1 [microns [$box xMax]]
    if {$x1 > $south_left && $x0 < $south_right} {
      lappend occupied [list $x0 $x1]
    }
  }
  set free {}
  set from $south_left
  foreach span [lsort -real -index 0 $occupied] {
    if {[lindex $span 0] > $from} {
      lappend free [list $from [lindex $span 0]]
    }
    set from [expr {max($from, [lindex $span 1])}]
  }
  if {$from < $south_right} {
    lappend free [list $from $south_right]
  }
  set slots {}
  foreach span $free {
    foreach layer $axi_pin_layers {
      set slots [concat $slots [track_slots $layer {*}$span [dict get $straps $layer]]]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set names [lsort -dictionary [ports_matching [list axi${column}_*]]]
  if {[llength $slots] < [llength $names]} {
    error "floorplan: [llength $names] AXI pins of channel $column, [llength $slots] free tracks"
  }
  set index 0
  foreach name $names {
    lassign [lindex $slots [expr {$index * [llength $slots] / [llength $names]}]] x layer
    place_pin -pin_name $name -layer $layer -location [list $x 0.0] -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: channel %d, %d AXI pins on %d free tracks in %d columns" \
    $column [llength $names] [llength $slots] [llength $free]]
}

# Other pins by edge and column
for {set column 0} {$column < 4} {incr column} {
  set left [lindex $columns $column]
  set right [expr {$left + $engine_width}]
  set_io_pin_constraint -pin_names [ports_matching [list qry${column}_* res${column}_*]] \
    -region [format "top:%.3f-%.3f" $left $right]
}
set_io_pin_constraint -pin_names [ports_matching $pins_west] -region left:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance $pin_corner_keepout

set swapped [swap_scan_flops $scan_flop $scan_twin $scan_enable $scan_exclude]
global_connect

stage_hook floorplan
save_stage floorplan
