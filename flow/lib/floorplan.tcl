# Floorplan helpers

# Area in um2 of the standard cells, each flop counted as its scan twin
proc placement_area {flop_pattern twin_format} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp $flop_pattern [$master getName] -> size vt]} {
      set master [$db findMaster [format $twin_format $size $vt]]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "site $name not found"
}

# Area of the tap and endcap cells now placed
proc tap_area {master_name} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $master_name} {
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc core_box {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Bands of a layer kept for the level above
# In every period, counted from the core's lower edge, the lowest band
# microns get a routing obstruction. Returns the number of bands.
proc reserve_bands {layer_name period band} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set count 0
  for {set y $core_y0} {$y + $band <= $core_y1} {set y [expr {$y + $period}]} {
    odb::dbObstruction_create $block $layer [$die xMin] [dbu $y] [$die xMax] [dbu [expr {$y + $band}]]
    incr count
  }
  return $count
}

# The reserved bands of a layer, as {low high} in microns, from the
# routing obstructions on it
proc reserved_bands {layer_name} {
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name} {
      lappend bands [list [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return [lsort -real -index 0 $bands]
}
