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

# Register tree points: the position and clock arrival of every pin on the register tree nets, and the
# free registers below them. A point's arrival is the pin's own, wire included: the arrival at the
# driver alone was 11 ps early on average at a tap's pin (up to 17 ps on the long leaf nets), which kept
# the passes from converging.
proc register_tree {root} {
  set points {}
  set free {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      lappend points $net $x $y [clock_arrival [sta_pin $iterm]]
      if {![$iterm isInputSignal]} continue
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
  }
  return [list $points $free]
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
# Each gate gets a BUFx4 tap buffer at a pin of the register tree, chosen so that the gate's registers
# arrive with the free registers. The tap's delay to the gate's clock pin is taken as 41 ps plus 0.4 ps per
# um of stub, the fit over 354 taps on the tree of run full-4 (residual 5 ps). The first pass aims from the
# gate's own delay under the tree builder's buffers; the next ones take the measured error off the tap's
# arrival. Each placement is measured and the one with the smallest worst error is kept. Stubs are
# bounded, since a long stub slows the slew at the gate and with it the gate's own delay. Each tap already
# on a net adds tap_penalty to that net's cost: left free, 120 taps went onto one net of the tree of run
# full-4, which then arrived 69 ps later than before and took the registers below it along (errors -28 to
# +41 ps, mean +11 ps). A hard limit of 3 or 6 taps a net left too few points near dense gate clusters
# (errors of -118 to +172 ps). With 1 ps a tap, the errors on that tree were -31 to +30 ps, mean +2 ps.
set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set microns [$block getDbUnitsPerMicron]
set passes 6
set spread_limit 5.0
set gain 0.8
set tap_delay 41.0
set stub_delay 0.4
set stub_limit 120.0
set tap_penalty 1.0
set net_taps {}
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
      # arrival wanted at the tap's input plus its stub
      set aim [expr {$target - $delay - $tap_delay}]
      # The net may not share the buffer's name, since a Verilog module keeps both in one name space.
      set buffer [odb::dbInst_create $block $master "clock_gate_tap_$index"]
      set output [odb::dbNet_create $block "clock_gate_tap_${index}_out"]
      incr index
      $output setSigType CLOCK
      [$buffer findITerm Y] connect $output
      $clock connect $output
    } else {
      lassign [dict get $taps $clock] buffer stub
      set measured [lassign $measured error]
      lappend errors $error
      if {abs($error) < $spread_limit || $pass == $passes - 1} continue
      set aim [expr {[clock_arrival [sta_pin [$buffer findITerm A]]] + $stub_delay * $stub - $gain * $error}]
      set input [[$buffer findITerm A] getNet]
      dict incr net_taps $input -1
      [$buffer findITerm A] disconnect
    }
    lassign [$clock getAvgXY] ok x y
    set best_cost 1e9
    foreach {net px py arrival} $tree {
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
      if {$distance > $stub_limit} continue
      set load [expr {[dict exists $net_taps $net] ? [dict get $net_taps $net] : 0}]
      set cost [expr {abs($arrival + $stub_delay * $distance - $aim) + 0.1 * $distance + $tap_penalty * $load}]
      if {$cost < $best_cost} {
        set best [list $net $px $py $distance]
        set best_cost $cost
      }
    }
    lassign $best net px py distance
    dict incr net_taps $net
    [$buffer findITerm A] connect $net
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    dict set taps $clock [list $buffer $distance]
    incr moved
  }
  if {[llength $errors]} {
    set errors [lsort -real $errors]
    set mean [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
    puts [format "Clock gate pass %d: free register mean %.1f ps, gate errors %.1f to %.1f ps (mean %.1f), %d gates moved" \
      $pass $target [lindex $errors 0] [lindex $errors end] $mean $moved]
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
