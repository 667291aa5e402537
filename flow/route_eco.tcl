# ROUTE ECO
# The router stops after DETAILED_ROUTE_END_ITERATION iterations with a few violations left. In run full-4
# most were signal wires ending beside the M3 pads of the supply via stacks under the M5 straps; in run
# full-7 the last one was a gated clock net at M3 spacing to VSS. The signal nets named in the router's
# report lose their wires, and so do the signal nets of every cell within 1 um of a violation (74 nets
# around the one of full-7; 3 um gave 417), so that the named net does not meet the same neighbours
# again. Then the router runs again; each call sweeps the whole design once more (iteration 0 of the
# route stage took 28 minutes in run full-8). A round that leaves as many violations as before ends the
# ECO.

set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_rounds 2
set eco_halo 1.0
set eco_net_limit 400

# The count of violations, the nets that they name and their boxes in um
proc report_violations {report} {
  set count 0
  set nets {}
  set boxes {}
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
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line \
                 -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $file
  if {[llength $boxes] != $count} {
    error "Route ECO: $count violations but [llength $boxes] boxes read from $report"
  }
  return [list $count [dict keys $nets] $boxes]
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Signal nets of the cells whose outline comes within the halo of any box
proc nets_near {block boxes halo} {
  set dbu [$block getDbUnitsPerMicron]
  set windows {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend windows [list [expr {round(($x1 - $halo) * $dbu)}] [expr {round(($y1 - $halo) * $dbu)}] \
                          [expr {round(($x2 + $halo) * $dbu)}] [expr {round(($y2 + $halo) * $dbu)}]]
  }
  set nets {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set ix1 [$bbox xMin]
    set iy1 [$bbox yMin]
    set ix2 [$bbox xMax]
    set iy2 [$bbox yMax]
    foreach window $windows {
      lassign $window wx1 wy1 wx2 wy2
      if {$ix2 >= $wx1 && $ix1 <= $wx2 && $iy2 >= $wy1 && $iy1 <= $wy2} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[is_signal $net]} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $nets]
}

# A missing report means the router did not run to its end, which no ECO round can mend.
if {![file exists $drc_report]} {
  error "Route ECO: no router report $drc_report"
}
lassign [report_violations $drc_report] violations names boxes
puts "Route ECO: $violations violations after the route stage"

for {set round 1} {$round <= $eco_rounds && $violations > 0} {incr round} {
  set named 0
  set rip {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {[is_signal $net]} {
      dict set rip [$net getName] 1
      incr named
    }
  }
  if {!$named} {
    puts "Route ECO round $round: the violations are between supply shapes only, nothing to reroute"
    break
  }
  foreach name [nets_near $block $boxes $eco_halo] {
    dict set rip $name 1
  }
  if {[dict size $rip] > $eco_net_limit} {
    puts "Route ECO round $round: [dict size $rip] nets near the violations, over the limit of $eco_net_limit"
    break
  }
  set ripped 0
  foreach name [dict keys $rip] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr ripped
    }
  }
  puts "Route ECO round $round: $named nets named, [dict size $rip] with those within $eco_halo um, $ripped had wires and were ripped"

  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

  set before $violations
  lassign [report_violations $drc_report] violations names boxes
  puts "Route ECO round $round: violations $before to $violations"
  if {$violations >= $before} break
}
