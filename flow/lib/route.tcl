# Routing helpers

# Global route that keeps the database of a failed try, then fails
proc route_globally {report} {
  if {[catch {global_route -congestion_report_file $::results/$report -verbose} message]} {
    write_db $::results/global_route_failed.odb
    error "global route failed, congestion in $::results/$report: $message"
  }
}

proc write_antenna_report {report} {
  set count [check_antennas -report_file $::results/$report]
  puts "route: $count antenna violations"
  return $count
}

# Router's rule violations now in the database
proc route_violations {report} {
  detailed_route -check_only -output_drc $::results/$report
  set count 0
  if {[file exists $::results/$report]} {
    set channel [open $::results/$report r]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}
