# ============================================================================
# reroute.tcl : detailed route, rerouting nets left with violations
# ============================================================================

# Nets named in the router's violation report.
proc violation_nets {report} {
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      regsub {^net:} $source {} name
      set net [$::block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# The router ends a start when it no longer gains. Nets left with violations
# lose their wires and are routed again, up to ECO_ROUTE_ROUNDS times, which
# cleared routes that a longer single run left stuck.
proc route_clean {name} {
  set report $::env(LAYOUT_DIR)/reports/${name}_drc.rpt
  for {set round 0} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
    if {$round > 0} {
      set nets [violation_nets $report]
      puts "reroute: round $round, [llength $nets] nets with violations lose their wires"
      foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
    detailed_route \
      -output_drc $report \
      -droute_end_iter $::env(ROUTE_END_ITERATION) \
      -droute_time_limit $::env(ECO_ROUTE_TIME_LIMIT) \
      -verbose 1
    set violations [detailed_route_num_drvs]
    puts "reroute: $name, round $round, $violations violations"
    if {$violations == 0} {
      return
    }
  }
  error "$name ended with $violations violations"
}
