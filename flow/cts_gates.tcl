# CLOCK GATES
# The tree builder hangs every clock gate on a macro tree of its own and pads it with delay buffers, which
# clocked the SRAMs 700 ps after the registers. The gates are moved onto the register tree instead, and
# the macro tree is removed.

proc clock_arrival {pin} {
  set latest 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [expr {$latest * 1e12}]
}

proc sta_pin {iterm} {
  global clock_gate_pins
  if {![info exists clock_gate_pins($iterm)]} {
    set clock_gate_pins($iterm) [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $clock_gate_pins($iterm)
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Clock pins below a net, through buffers and nested gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst] || [regexp {^ICG} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [clock_arrival [sta_pin $iterm]]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# Register tree nets with the arrival and pin positions of each, and the free registers below them
proc register_tree {root} {
  set tree {}
  set free {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set points {}
    set arrival {}
    foreach iterm [$net getITerms] {
      lappend points [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2]
      if {![$iterm isInputSignal]} {
        set arrival [clock_arrival [sta_pin $iterm]]
        continue
      }
      set inst [$iterm getInst]
      if {[string match clock_gate_tap_* [$inst getName]]} continue
      if {[is_clock_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {![regexp {^ICG} [[$inst getMaster] getName]]} {
        lappend free $iterm
      }
    }
    if {$arrival ne ""} {
      lappend tree $net $arrival $points
    }
  }
  return [list $tree $free]
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
sta::worst_slack_cmd max

# GATE DELAYS
# The delay from each gate's clock pin to the mean of its registers, as built below the gate
set gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set clock [$inst findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} continue
  set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  lappend gates $clock $sinks [expr {[mean_arrival $sinks] - [clock_arrival [sta_pin $clock]]}]
}
puts "Moving [expr {[llength $gates] / 3}] clock gates to the register tree"

# MACRO TREE REMOVAL
foreach {clock sinks delay} $gates {
  $clock disconnect
}
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![is_clock_buffer $inst]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      incr loads [$iterm isInputSignal]
    }
    if {$loads || [llength [$output getBTerms]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
}
puts "Removed $removed buffers of the macro tree"

# TAPS
# Each gate gets a buffer at the nearest pin of its tap net, so that the register tree carries no long
# stubs. The first pass aims from the gate's own delay. The next ones take part of the measured error off
# the arrival at the buffer, with the stub counted at 0.4 ps/um. In run full-3 the passes that took the
# whole error diverged (worst error 66 ps after the first pass, 106 ps after the fifth), so each pass takes
# half of it, every placement is measured, and the one with the smallest worst error is kept.
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set microns [$block getDbUnitsPerMicron]
set passes 6
set spread_limit 8.0
set damping 0.5
set index 0
set taps {}
set best_worst 1e9
set best_pass -1
set best_taps {}

# The placement of every tap: its buffer, the tree net that drives it, its location and its stub
proc tap_state {taps} {
  set state {}
  dict for {clock tap} $taps {
    lassign $tap buffer stub
    set input [[$buffer findITerm A] getNet]
    lappend state $clock $buffer $input [$buffer getLocation] $stub
  }
  return $state
}

proc restore_taps {state} {
  set taps {}
  foreach {clock buffer input location stub} $state {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $input
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    dict set taps $clock [list $buffer $stub]
  }
  return $taps
}

# The error of each gate, in the order of the gate list
proc gate_errors {gates target} {
  set errors {}
  foreach {clock sinks delay} $gates {
    lappend errors [expr {[mean_arrival $sinks] - $target}]
  }
  return $errors
}

for {set pass 0} {$pass < $passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [register_tree $root] tree free
  set target [mean_arrival $free]
  set moved 0
  set errors {}
  if {$pass > 0} {
    set measured [gate_errors $gates $target]
    set sorted [lsort -real $measured]
    set worst [expr {max(abs([lindex $sorted 0]), abs([lindex $sorted end]))}]
    if {$worst < $best_worst} {
      set best_worst $worst
      set best_pass [expr {$pass - 1}]
      set best_taps [tap_state $taps]
    }
  }
  foreach {clock sinks delay} $gates {
    if {$pass == 0} {
      set aim [expr {$target - $delay - 30.0}]
      set buffer [odb::dbInst_create $block $master "clock_gate_tap_$index"]
      set output [odb::dbNet_create $block "clock_gate_tap_$index"]
      incr index
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $clock connect $output
    } else {
      lassign [dict get $taps $clock] buffer stub
      set measured [lassign $measured error]
      lappend errors $error
      if {abs($error) < $spread_limit || $pass == $passes - 1} continue
      set aim [expr {[clock_arrival [sta_pin [$buffer findITerm A]]] + 0.4 * $stub - $damping * $error}]
      [$buffer findITerm A] disconnect
    }
    lassign [$clock getAvgXY] ok x y
    set best_cost 1e9
    foreach {net arrival points} $tree {
      foreach {px py} $points {
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
        set cost [expr {abs($arrival + 0.4 * $distance - $aim) + 0.1 * $distance}]
        if {$cost < $best_cost} {
          set best [list $net $px $py $distance]
          set best_cost $cost
        }
      }
    }
    lassign $best net px py distance
    [$buffer findITerm A] connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    dict set taps $clock [list $buffer $distance]
    incr moved
  }
  if {[llength $errors]} {
    set errors [lsort -real $errors]
    puts [format "Clock gate pass %d: free register mean %.1f ps, gate errors %.1f to %.1f ps, %d gates moved" \
      $pass $target [lindex $errors 0] [lindex $errors end] $moved]
  }
}

# BEST PLACEMENT
# The last pass only measured. Where an earlier placement had a smaller worst error, it is put back and
# measured again.
if {$best_pass >= 0 && $best_pass < $passes - 2} {
  set taps [restore_taps $best_taps]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [register_tree $root] tree free
  set target [mean_arrival $free]
  set errors [lsort -real [gate_errors $gates $target]]
  puts [format "Clock gate placement measured in pass %d kept: free register mean %.1f ps, gate errors %.1f to %.1f ps" \
    [expr {$best_pass + 1}] $target [lindex $errors 0] [lindex $errors end]]
} else {
  puts "Clock gate placement of the last pass kept"
}
