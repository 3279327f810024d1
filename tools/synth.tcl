# Synthesis of one level

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Libraries
# Standard cells come first, since the first file sets the units.
set_thread_count [setting SYNTH_THREADS 4]
read_liberty {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
set_dont_use [setting SYNTH_DONT_USE]
read_lef {*}[setting SYNTH_LEFS]

# Design
set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES] {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}[setting SYNTH_SOURCES]

# Registers stay as the RTL names them, so that the sign-off checks of the
# register structure can pair them and the scan chains see every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints, which may source the sign-off helper from its own folder
set helper_folder [setting SYNTH_SDC_HELPERS]
if {$helper_folder ne ""} {
  read_sdc -read_dir $helper_folder [setting SYNTH_SDC]
} else {
  read_sdc [setting SYNTH_SDC]
}

# Port budgets count from the mean clock arrival at the registers, so the
# tree is left out of port paths as it is before clock tree synthesis.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/synth_stages
report_results > $out/synth_results.rpt
report_estimate > $out/synth_estimate.rpt
report_cell_usage -flat > $out/synth_cells.rpt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat $out/synth.v

# Cell counts by kind, from the cell report
set counts [dict create logic 0 flops 0 buffers 0 clock_gates 0 macros 0]
set areas [dict create logic 0.0 flops 0.0 buffers 0.0 clock_gates 0.0 macros 0.0]
set report [open $out/synth_cells.rpt r]
foreach line [split [read $report] \n] {
  if {[llength $line] != 3 || ![string is integer [lindex $line 0]] || ![string is double [lindex $line 1]]} {
    continue
  }
  lassign $line count area cell
  if {$cell eq "cells"} {
    continue
  }
  switch -glob -- $cell {
    DFF* - SDF* - DHL* - DLL* { set kind flops }
    BUF* - HB* { set kind buffers }
    ICG* { set kind clock_gates }
    *_ASAP7_* { set kind logic }
    default { set kind macros }
  }
  dict incr counts $kind $count
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
close $report
set summary [open $out/synth_counts.txt w]
dict for {kind count} $counts {
  puts $summary [format "%-12s %8d %12.1f" $kind $count [dict get $areas $kind]]
}
close $summary
