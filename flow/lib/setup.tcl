# Layout session set-up

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::platform/setRC.tcl
  set_dont_use $::env(DONT_USE)
}

proc read_netlist {} {
  read_libraries
  read_verilog $::env(NETLIST)
  link_design $::level
  read_constraints
}

proc load_stage {stage} {
  read_libraries
  read_db $::results/$stage.odb
  read_constraints
}

proc save_stage {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
}

# Microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
  return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Port names of the design that match any of the glob patterns
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# Optional hook of the tool in use, given by the make include
proc stage_hook {name} {
  if {[info exists ::env(STAGE_HOOKS)] && $::env(STAGE_HOOKS) ne ""} {
    set hook [file join $::env(STAGE_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}
