# ROUTE ECO
# The router stops after DETAILED_ROUTE_END_ITERATION iterations with a few violations left. In run full-4
# most were signal wires ending beside the M3 pads of the supply via stacks under the M5 straps. The signal
# nets named in the router's report lose their wires and are routed again from their guides, the other
# wires staying in place. A round that leaves as many violations as before ends the ECO.

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_rounds 3

proc report_violations {report} {
  set count 0
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $file
  return [list $count [dict keys $nets]]
}

# A missing report means the router did not run to its end, which no ECO round can mend.
if {![file exists $drc_report]} {
  error "Route ECO: no router report $drc_report"
}
lassign [report_violations $drc_report] violations names
puts "Route ECO: $violations violations after the route stage"

for {set round 1} {$round <= $eco_rounds && $violations > 0} {incr round} {
  set ripped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  if {!$ripped} {
    puts "Route ECO round $round: the violations are between supply shapes only, nothing to reroute"
    break
  }

  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  set before $violations
  lassign [report_violations $drc_report] violations names
  puts "Route ECO round $round: $ripped nets rerouted, violations $before to $violations"
  if {$violations >= $before} break
}
