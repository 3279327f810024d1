# Middle stages of the configuration bus

# The register file by the west edge sends each engine its own copy of the
# configuration row in two stages, one halfway and one beside the engine's
# pins on its west edge. Left to the placer, the halfway stage of engine 3
# sat beside the engine's own stage in run t36, 400 um from the register
# file, and that leg missed by 94 ps at placement and by 31 ps after the
# tree. The halfway stages of engines 2 and 3 are placed in the channel one
# engine to the west of their engine, at the height of the engine's
# configuration pins, so that each leg crosses about one engine pitch.
# Engines 0 and 1 lie within one pitch of the register file, and the placer
# places theirs.
set config_stage_engines {2 3}
set config_stage_width 6.0
# the width of a bucket index, as the package of the RTL gives it
set config_index_bits 24

proc config_stage_registers {engine} {
  global config_index_bits
  set block [ord::get_db_block]
  set names [list "u_regs.cfg_valid_mid\\\[$engine\\\]\$_DFF_P_"]
  for {set bit 0} {$bit < 6} {incr bit} {
    lappend names "u_regs.cfg_row_mid\\\[[expr {$engine * 6 + $bit}]\\\]\$_DFF_P_"
  }
  for {set bit 0} {$bit < $config_index_bits} {incr bit} {
    lappend names "u_regs.cfg_data_mid\\\[[expr {$engine * $config_index_bits + $bit}]\\\]\$_DFF_P_"
  }
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
      error "config stages: no register $name"
    }
    lappend insts $inst
  }
  return $insts
}

set block [ord::get_db_block]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $engine_master} {
    lappend engines [list $inst [[$inst getBBox] xMin]]
  }
}
set engines [lsort -integer -index 1 $engines]
foreach engine $config_stage_engines {
  # the channel west of the engine one to the west
  set host [lindex $engines [expr {$engine - 1}] 0]
  set neighbour [lindex $engines [expr {$engine - 2}] 0]
  set x [expr {([[$neighbour getBBox] xMax] + [[$host getBBox] xMin]) / 2}]
  # the engine's configuration pins, lowest first
  set target [lindex $engines $engine 0]
  set pin_y {}
  foreach iterm [$target getITerms] {
    if {[string match "cfg_*" [[$iterm getMTerm] getName]]} {
      lappend pin_y [lindex [$iterm getAvgXY] 2]
    }
  }
  if {![llength $pin_y]} {
    error "config stages: no configuration pin on [$target getName]"
  }
  set y [tcl::mathfunc::min {*}$pin_y]
  place_registers "configuration copy $engine" [config_stage_registers $engine] $x $y $config_stage_width 1.0
}
