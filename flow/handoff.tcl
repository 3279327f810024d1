# Hand-off sessions of either level

set handoff_dir $::env(HANDOFF)/$level
set handoff_work $::env(HANDOFF)/work
set_thread_count $::env(HANDOFF_THREADS)

proc mode_constraints {mode} {
  return constraints/${::level}_$mode.sdc
}

# A copy of a mode's constraints without the input drivers, which a timing
# model would otherwise count into every arc
proc constraints_without_drivers {mode} {
  set channel [open [mode_constraints $mode] r]
  set text [read $channel]
  close $channel
  set count [regsub -all -line {^set_driving_cell .*$} $text "# driver left out for the timing model" text]
  if {$count == 0} {
    error "handoff: no set_driving_cell line in [mode_constraints $mode]"
  }
  set path $::handoff_work/${::level}_${mode}_without_drivers.sdc
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}

# Parasitics of the final database, written for this corner and read back
# after every mode has its scene, so that each scene is timed with them
proc write_parasitics {corner} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  set path $::handoff_dir/${::level}_$corner.spef
  write_spef $path
  return $path
}

# Modes, each with a scene at this corner
# The first mode takes over the scene of define_corners. Port budgets count
# from the mean arrival of the built tree, as at sign-off.
proc read_modes {corner libraries modes} {
  set ::clock_tree_built 1
  set scenes {}
  foreach mode $modes {
    lassign $mode name sdc
    set_mode $name
    if {[llength $scenes] == 0} {
      set scene $corner
      read_sdc $sdc
    } else {
      set scene ${name}_$corner
      define_scene $scene -mode $name -liberty $libraries
      read_sdc -mode $name $sdc
    }
    set_propagated_clock [all_clocks]
    lappend scenes $name $scene
  }
  return $scenes
}

# Arrival at the pin where a generated clock is defined, midway between
# early and late, in ps. The timer adds it to every port delay of that
# clock, so the hand-off constraints take it off the mean arrival.
proc source_arrival {clock scene} {
  set pin [lindex [get_property $clock sources] 0]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*\((\S+) \^\) r (\S+):(\S+)} $line -> name early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      dict set found $name [expr {($early + $late) / 2}]
    }
  }
  set name [get_name $clock]
  if {[dict exists $found $name]} {
    return [dict get $found $name]
  }
  if {[dict size $found] != 1} {
    error "handoff: can't tell the arrival of $name at [get_full_name $pin]: $text"
  }
  return [lindex [dict values $found] 0]
}

# Mean clock arrival at the registers of each clock and mode, in ps, for the
# hand-off constraints
proc write_arrivals {corner scenes} {
  set path $::handoff_work/${::level}_${corner}_arrivals.txt
  set channel [open $path.next w]
  puts $channel "design $::level corner $corner database $::results/final.odb"
  foreach {mode scene} $scenes {
    set_mode $mode
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set source 0.0
      if {[get_property $clock is_generated]} {
        set source [source_arrival $clock $scene]
      }
      puts $channel [format "arrival %s %s %.3f %.3f" $mode $name [mean_clock_arrival $name $scene] $source]
    }
  }
  puts $channel "end"
  close $channel
  file rename -force $path.next $path
}

proc write_netlist_with_supplies {} {
  write_verilog -include_pwr_gnd $::handoff_dir/${::level}_pg.v
}
