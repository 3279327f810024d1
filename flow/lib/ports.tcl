# Buffers at ports and on nets

# A buffer between a net's driver and the rest of it, or between a port and
# its net, placed at the given location. A port keeps its own net, so that
# the netlist and the parasitics name it alike.
proc split_net {net side name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block "${name}_net"]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$side eq "port_in"} {
    set moved [$net getITerms]
    set upstream $net
    set downstream $new_net
  } elseif {$side eq "port_out"} {
    set moved [$net getITerms]
    set upstream $new_net
    set downstream $net
  } else {
    set moved {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend moved $iterm
      }
    }
    set upstream $net
    set downstream $new_net
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $upstream
  [$inst findITerm Y] connect $downstream
  return $inst
}

# Signal ports whose net meets a pin other than a buffer's, each given a
# buffer of its own at the port
proc buffer_bare_ports {master skip {directions {INPUT OUTPUT}}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [matches_any [$bterm getName] $skip]
        || [$bterm getIoType] ni $directions} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set side [expr {[$bterm getIoType] eq "INPUT" ? "port_in" : "port_out"}]
    split_net $net $side "port_buffer_[incr count]" $master $x $y
    lappend ::port_buffer_nets [$net getName]
  }
  return $count
}

# Registers that launch to the output ports matching the patterns, each with
# the mean x of its ports' pins in database units
proc output_port_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach name [ports_matching $patterns] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach start [get_fanin -to [get_ports $name] -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        continue
      }
      dict lappend found [get_full_name [$start instance]] $x
    }
  }
  set registers {}
  dict for {name xs} $found {
    lappend registers [list [$block findInst $name] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
  }
  return $registers
}
