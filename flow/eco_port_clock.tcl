# PORT-REGISTER CLOCK
# Sourced by eco_vt.tcl ahead of its setup rounds, so that those rounds and the hold check that follows time
# any changed clock. Sign-off holds every register on a port path within the larger of 5% of the period and
# 30 ps of the mean clk arrival of all registers, at every corner: 41.67 ps at 833.33 ps. On the routed
# database of run full-10 the port registers lie 18.5 ps before to 22.1 ps after the mean at SS. (Its first
# ECO moved 197 clock buffers to SLVT on setup paths, which left 16 of them 43.9 ps late; eco_vt.tcl now
# keeps the clock network out of its swaps.) This step measures the spread before and after the ECO, and
# brings back any port register that the routed tree leaves later than the aim.
#
# A port register later than the aim gets the nearest buffer of its clock path that is not yet SLVT moved
# to its SLVT twin, which has the same outline and pin shapes, so no wire changes. Round by round the swap
# climbs the path, up to the first cell that is not a one-input buffer or inverter (a clock gate or the
# port). A buffer is left as it is where a port register below it arrives before the mean at either
# corner, since a faster buffer would move that one further away. The aim leaves 4.7 ps under the bound
# for the difference between this session's timing and sign-off's.
#
# Expects from eco.tcl and eco_vt.tcl: block, slvt_twin, swap_cell, and the constraints read with
# at_mean_arrival.

set port_bound 41.67
set port_aim 37.0
set port_rounds 4

# Port registers as the clock tree stage takes them (cts_ports.tcl): the registers behind a descriptor input
# or ahead of a result, status, credit, ready or counter output.
set port_insts [dict create]
set port_inputs [get_ports {fwd_in_valid fwd_in_data[*] ret_in_valid ret_in_data[*]}]
set port_outputs [get_ports {fwd_in_credit fwd_in_ready fwd_res_* ret_in_credit ret_in_ready ret_sts_* cnt_*}]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
  # A port's own pin belongs to the top instance, which has no name.
  if {[get_full_name $cell] eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no database instance for [get_full_name $cell]"
  }
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    dict set port_insts [$inst getName] 1
  }
}
if {![dict size $port_insts]} {
  error "ECO: no port registers found"
}

# Offsets in ps from the mean clk arrival of all registers, by corner, for each port register's clock pin:
# a dict of instance name to {corner offset}.
proc port_offsets {} {
  global port_insts
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} {
    error "ECO: no propagated clk arrival at the registers"
  }
  set offsets [dict create]
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "ECO: no database pin for the clock pin [get_full_name $pin]"
    }
    set inst [$iterm getInst]
    if {![dict exists $port_insts [$inst getName]]} continue
    set ::eco_port_clock_pin([$inst getName]) $iterm
    dict for {corner time} $corners {
      dict set offsets [$inst getName] $corner [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
    }
  }
  return $offsets
}

proc port_summary {offsets} {
  set text {}
  foreach corner $::env(CORNERS) {
    set late 0.0
    set early 0.0
    dict for {name corners} $offsets {
      set late [expr {max($late, [dict get $corners $corner])}]
      set early [expr {min($early, [dict get $corners $corner])}]
    }
    lappend text [format "%s %+.2f to %+.2f ps" $corner $early $late]
  }
  return "[dict size $offsets] port registers from the mean clk arrival: [join $text {, }]"
}

# The one input pin of a buffer or inverter, or NULL for any other cell.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1 || [[$inst getMaster] isSequential]} {
    return NULL
  }
  return [lindex $inputs 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The port registers under a buffer, through buffers and inverters only.
proc port_registers_below {inst} {
  global port_insts
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set sink [$load getInst]
        if {[dict exists $port_insts [$sink getName]]} {
          lappend found [$sink getName]
        } elseif {[single_input $sink] ne "NULL"} {
          lappend queue $sink
        }
      }
    }
  }
  return $found
}

set offsets [port_offsets]
puts "ECO port registers before: [port_summary $offsets]"
set clock_swapped [dict create]
for {set round 1} {$round <= $port_rounds} {incr round} {
  set late {}
  dict for {name corners} $offsets {
    if {[tcl::mathfunc::max {*}[dict values $corners]] > $port_aim} {
      lappend late $name
    }
  }
  if {![llength $late]} break
  set count 0
  foreach name $late {
    set net [$::eco_port_clock_pin($name) getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      set input [single_input $driver]
      if {$input eq "NULL"} break
      set twin [slvt_twin [$driver getMaster]]
      if {$twin eq "" || [dict exists $clock_swapped [$driver getName]]} {
        # Already SLVT, or swapped in an earlier round: climb.
        set net [$input getNet]
        continue
      }
      set early 0
      foreach below [port_registers_below $driver] {
        if {[tcl::mathfunc::min {*}[dict values [dict get $offsets $below]]] < 0.0} {
          set early 1
        }
      }
      if {$early} break
      dict set clock_swapped [$driver getName] [[$driver getMaster] getName]
      swap_cell [sta::find_instance [$driver getName]] [$twin getName]
      incr count
      break
    }
  }
  set offsets [port_offsets]
  puts "ECO port round $round: [llength $late] port registers over the aim of $port_aim ps, $count clock\
    buffers to SLVT; [port_summary $offsets]"
  if {!$count} break
}

set port_report [open $::env(REPORTS_DIR)/eco_port_clock.rpt w]
puts $port_report "# Clock buffers moved to SLVT for the port registers' arrival (flow/eco_port_clock.tcl): instance, old cell, new cell"
foreach name [lsort [dict keys $clock_swapped]] {
  puts $port_report "$name [dict get $clock_swapped $name] [[[$block findInst $name] getMaster] getName]"
}
close $port_report
set worst 0.0
dict for {name corners} $offsets {
  foreach value [dict values $corners] {
    set worst [expr {max($worst, abs($value))}]
  }
}
if {$worst > $port_bound} {
  puts [format "ECO: a port register stays %.2f ps from the mean clk arrival, over the bound of %.2f ps" \
    $worst $port_bound]
}
