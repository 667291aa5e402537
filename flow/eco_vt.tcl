# THRESHOLD-VOLTAGE ECO
# Sourced by eco.tcl in its mode vt, after the design, the parasitics and the constraints are read. The cells
# on every setup path under the margin move to their SLVT twin, which has the same outline and the same pin
# shapes, so that every wire, via and filler stays as routed and extracted: the database needs no placement
# and no routing, only a new GDS. A swap that breaks the hold floor is taken back. Anything other than such
# a swap stops the ECO.
#
# Expects from eco.tcl: the procs cell_states, compare_states, pin_shapes, report_figures and worst_slack,
# and the dict reference_error.

set block [ord::get_db_block]
set db [ord::get_db]
set original [cell_states $block]

# Margins in ps. Setup as the flow repairs it, plus the port-budget reference error. Hold: an endpoint at
# or above the floor before the ECO stays at or above it, and one below it gets no worse. The floor
# leaves the 4 to 6 ps by which hold inside a block reads worse in the top's flat timing.
set setup_margin [expr {([env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0) \
  + [dict get $reference_error slow]}]
set hold_floor [expr {6.0 + max([dict get $reference_error slow], [dict get $reference_error fast])}]
set max_rounds 8

set dont_use_patterns [expr {[env_var_exists_and_non_empty DONT_USE_CELLS] ? $::env(DONT_USE_CELLS) : {}}]

# The SLVT twin of an LVT or RVT cell: same name with the suffix _SL, not barred by DONT_USE_CELLS, same
# outline and pin shapes. Empty if there is none.
proc slvt_twin {master} {
  global db dont_use_patterns
  if {![regexp {^(.*_ASAP7_75t)_(L|R)$} [$master getName] -> stem]} {
    return ""
  }
  set name ${stem}_SL
  foreach pattern $dont_use_patterns {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set twin [$db findMaster $name]
  if {$twin eq "NULL" || [pin_shapes $twin] ne [pin_shapes $master]} {
    return ""
  }
  return $twin
}

# Data-path cells of a path, as pairs of timer and database instance: every instance on it but the
# launching and capturing registers, macros and the cells of the clock network. A path's pins include its
# launch clock's path from the clock port. Until 2026-12 the cells that drive a clock net were taken as
# well: in run full-10 the setup rounds moved 197 buffers of the clk tree to SLVT, the root's among them,
# which took the mean clk arrival earlier and left the port registers of the return ingress buffer 43.9 ps
# after it at SS, against 22.1 ps before the ECO (sign-off's clocks check failed at 41.67 ps).
proc drives_clock {odb_inst} {
  foreach iterm [$odb_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    # A port's pin belongs to the top instance, which has no name.
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq ""} continue
    set odb_inst [sta::sta_to_db_inst $inst]
    if {$odb_inst eq "NULL" || $odb_inst eq ""} {
      error "ECO: no database instance for [get_full_name $inst]"
    }
    set master [$odb_inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [drives_clock $odb_inst]} continue
    lappend cells [list $inst $odb_inst]
  }
  return $cells
}

# Swaps a cell's master through the timer, so that it sees the new cell at every corner.
proc swap_cell {inst master_name} {
  replace_cell $inst $master_name
}

proc hold_ends {floor} {
  find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $floor
}

proc end_slack {end} {
  sta::time_sta_ui [$end slack]
}

# Hold before the ECO, by endpoint, for the endpoints under the floor.
set hold_before [dict create]
foreach end [hold_ends $hold_floor] {
  dict set hold_before [get_full_name [$end pin]] [end_slack $end]
}
puts [format "ECO: %d endpoints under the hold floor of %.2f ps before the ECO" [dict size $hold_before] $hold_floor]

# PORT-REGISTER CLOCK
source $::env(FLOW_DIR)/eco_port_clock.tcl

# SETUP
set swapped [dict create]
for {set round 1} {$round <= $max_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $setup_margin]
  if {![llength $ends]} break
  # The paths are read whole before any swap, since a swap invalidates the timer's paths.
  set candidates {}
  foreach end $ends {
    lappend candidates {*}[path_cells $end]
  }
  set count 0
  foreach cell $candidates {
    lassign $cell inst odb_inst
    set name [$odb_inst getName]
    if {[dict exists $swapped $name]} continue
    set master [$odb_inst getMaster]
    set twin [slvt_twin $master]
    if {$twin eq ""} continue
    dict set swapped $name [$master getName]
    swap_cell $inst [$twin getName]
    incr count
  }
  puts [format "ECO round %d: %d endpoints under the %.2f ps setup margin, %d cells to SLVT; setup WNS %.2f ps" \
    $round [llength $ends] $setup_margin $count [worst_slack slow max]]
  if {!$count} break
}

# HOLD
# A hold endpoint that falls under the floor (or below its own slack where it was under the floor already)
# gets the swapped cells of its path back, round by round, until none is left.
for {set round 1} {1} {incr round} {
  set restored 0
  set misses 0
  set candidates {}
  foreach end [hold_ends $hold_floor] {
    set pin [get_full_name [$end pin]]
    set slack [end_slack $end]
    set limit [expr {[dict exists $hold_before $pin] ? [dict get $hold_before $pin] - 0.01 : $hold_floor}]
    if {$slack >= $limit} continue
    incr misses
    lappend candidates {*}[path_cells $end]
  }
  foreach cell $candidates {
    lassign $cell inst odb_inst
    set name [$odb_inst getName]
    if {![dict exists $swapped $name]} continue
    swap_cell $inst [dict get $swapped $name]
    dict unset swapped $name
    incr restored
  }
  puts "ECO hold round $round: $misses endpoints under the floor, $restored cells restored"
  if {!$misses} break
  if {!$restored} {
    error "ECO: $misses hold endpoints under the floor with no swapped cell on their paths"
  }
}

report_figures after
puts "ECO port registers after: [port_summary [port_offsets]]"

# CHANGES
set repaired [cell_states $block]
set changes [compare_states $original $repaired]
foreach key {added resized moved rewired removed} {
  if {[llength [dict get $changes $key]]} {
    error "ECO: [llength [dict get $changes $key]] cells $key, where only threshold-voltage swaps may change"
  }
}
puts "ECO: [llength [dict get $changes swapped]] cells swapped to SLVT, nothing placed or routed anew"
set swap_report [open $::env(REPORTS_DIR)/eco_swaps.rpt w]
puts $swap_report "# Cells moved to SLVT by the threshold-voltage ECO (flow/eco_vt.tcl): instance, old cell, new cell"
foreach name [lsort [dict keys $swapped]] {
  puts $swap_report "$name [dict get $swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $swap_report

if {[worst_slack slow max] < [dict get $reference_error slow]} {
  puts [format "ECO: setup still misses after the swaps (WNS %.2f ps); the database is written as it stands" \
    [worst_slack slow max]]
}

# ROUTER'S LAST MARKERS
source $::env(FLOW_DIR)/eco_route_rules.tcl

# RESULT
# Written as the fill stage of the ECO's flow variant, which the flow's final report and GDS steps take up.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
