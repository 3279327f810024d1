# Scan insertion

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Replace every flop that has a scan twin by that twin, with its scan
# enable on the scan_en port. The master cannot be swapped in place because
# the twin has two more pins, so the instance is made anew under its name.
proc swap_scan_flops {flop_pattern twin_format enable_port exclude} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp $flop_pattern $master -> size vt]} {
      continue
    }
    set name [$inst getName]
    if {[matches_any $name $exclude]} {
      lappend kept $name
      continue
    }
    set twin [$db findMaster [format $twin_format $size $vt]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] $net
      }
    }
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    dict for {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped, [llength $kept] kept off the chains"
  foreach name $kept {
    puts "scan: off chain $name"
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops along strips of equal count, alternating in x, starting at
# the west end. An even number of strips brings the chain back west.
proc serpentine {flops strips} {
  set items {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend items [list $inst $x $y]
  }
  set items [lsort -integer -index 2 $items]
  set count [llength $items]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set row [lsort -integer -index 1 [lrange $items $first $last]]
    if {$strip % 2} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Split by y into slabs of equal count
proc slabs {flops count} {
  set items {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend items [list $inst $y]
  }
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set result {}
  for {set slab 0} {$slab < $count} {incr slab} {
    set members {}
    foreach item [lrange $items [expr {$slab * $total / $count}] [expr {($slab + 1) * $total / $count - 1}]] {
      lappend members [lindex $item 0]
    }
    lappend result $members
  }
  return $result
}

# Split by x into columns of equal count
proc columns {flops count} {
  set items {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend items [list $inst $x]
  }
  set items [lsort -integer -index 1 $items]
  set total [llength $items]
  set result {}
  for {set column 0} {$column < $count} {incr column} {
    set members {}
    foreach item [lrange $items [expr {$column * $total / $count}] [expr {($column + 1) * $total / $count - 1}]] {
      lappend members [lindex $item 0]
    }
    lappend result $members
  }
  return $result
}

# The flops of a pool nearest to a port, in order of falling distance so
# that a chain through them ends at the nearest, and the rest of the pool
proc nearest_flops {pool port count} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set items {}
  foreach inst $pool {
    lassign [inst_center $inst] inst_x inst_y
    lappend items [list $inst [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
  }
  set items [lsort -integer -index 1 $items]
  set chosen {}
  foreach item [lrange $items 0 [expr {$count - 1}]] {
    lappend chosen [lindex $item 0]
  }
  set rest {}
  foreach item [lrange $items $count end] {
    lappend rest [lindex $item 0]
  }
  return [list [lreverse $chosen] $rest]
}

# A chain must not end on a flop that matches these patterns, such as the
# first stage of a synchronizer. Such a flop trades places with the one
# before it.
proc guard_chain_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![matches_any [[lindex $order $index] getName] $patterns]} {
      break
    }
  }
  if {$index != $last} {
    set order [concat [lrange $order 0 [expr {$index - 1}]] [lrange $order [expr {$index + 1}] end] [list [lindex $order $index]]]
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a cell whose outputs drive nothing, then the cells before it
# that drove only it (a constant tie of the RTL behind a buffer).
proc remove_dead_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isOutputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        foreach iterm [$driver getITerms] {
          if {[$iterm getNet] eq $net} {
            $iterm disconnect
          }
        }
        remove_dead_driver $driver
      }
      odb::dbNet_destroy $net
    }
  }
}

# Remove a net that no longer has a load, with the cells that drove only it
proc drop_if_unloaded {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    remove_dead_driver $inst
  }
  odb::dbNet_destroy $net
}

# Drop the drivers of a port's net (constant ties of the RTL), so that the
# chain can drive the port
proc free_port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      if {![[$inst getMaster] isBlock]} {
        remove_dead_driver $inst
      }
    }
  }
}

# Wire one chain from its input port through the flops in order (SI from
# the previous QN), through a block's chain and a tail of flops where given,
# to the output port
proc stitch_chain {in_port flops out_port {block_in ""} {block_out ""} {tail {}}} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $in_port] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  set out_bterm [$block findBTerm $out_port]
  if {$block_in ne ""} {
    set tied [$block_in getNet]
    $block_in disconnect
    $block_in connect $net
    if {$tied ne "NULL"} {
      drop_if_unloaded $tied
    }
    set net [$block_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[[$block_out getInst] getName]_[[$block_out getMTerm] getName]"]
      $block_out connect $net
    }
  }
  foreach inst $tail {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }
  set old [$out_bterm getNet]
  free_port_net $out_bterm
  $out_bterm connect $net
  if {$old ne "NULL" && $old ne $net && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}
