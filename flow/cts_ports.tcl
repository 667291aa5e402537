# PORT REGISTERS
# Sign-off holds every port register within 41.7 ps of the mean clk arrival of all registers, and an input
# with a minimum delay of 0 needs hold buffers ahead of every register clocked after that mean. In run
# full-4 the tree builder reached the east end zone through a long wire with a repeater of its own, and 31
# port registers there arrived 60 to 70 ps after the mean. A free port register further than port_limit
# from the mean is moved to the leaf net of a register near it that arrives closer to the mean. Each move
# adds one clock pin and a short stub to a leaf, which leaves the branches above it as they were. Moving
# whole branches instead, up to 64 registers each, took the mean from 658 to 722 ps in one pass on the
# tree of run full-4. On that tree, replayed, these moves took the port registers from 66.1 to 30.3 ps at
# SS and from 55.9 to 28.4 ps at FF (own clock check, wires estimated from placement).

set port_limit 20.0
set port_passes 3
set port_stub_limit 20.0
set port_penalty 3.0

set register_pins {}
set register_insts {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    lappend register_pins $pin
    dict set register_insts $inst 1
  }
}

# Port registers: the registers behind a descriptor input or ahead of a result, status, credit, ready or
# counter output. The clock gates in that fan-in and fan-out are left to cts_gates.tcl.
set port_insts {}
set port_inputs [get_ports {fwd_in_valid fwd_in_data[*] ret_in_valid ret_in_data[*]}]
set port_outputs [get_ports {fwd_in_credit fwd_in_ready fwd_res_* ret_in_credit ret_in_ready ret_sts_* cnt_*}]
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
                [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $register_insts $inst]} {
    dict set port_insts $inst 1
  }
}

for {set pass 0} {$pass < $port_passes} {incr pass} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $register_pins {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set target [expr {$total / [llength $register_pins]}]

  # Free registers on the leaves and every port register, with their arrivals, measured before any move
  lassign [register_tree $root] tree free
  set leaf_points {}
  set free_ports {}
  foreach iterm $free {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set arrival [clock_arrival [sta_pin $iterm]]
    lassign [$iterm getAvgXY] ok x y
    lappend leaf_points [$iterm getNet] $x $y $arrival
    dict set free_ports $inst 1
  }
  set late {}
  set worst 0.0
  foreach inst [dict keys $port_insts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set error [expr {[clock_arrival [sta_pin $iterm]] - $target}]
    set worst [expr {max($worst, abs($error))}]
    if {[dict exists $free_ports $inst] && abs($error) > $port_limit} {
      lassign [$iterm getAvgXY] ok x y
      lappend late $iterm $x $y $error
    }
  }

  # Free port registers move to another leaf
  set net_moves {}
  set moved 0
  foreach {iterm x y error} $late {
    set best_cost [expr {abs($error) - 5.0}]
    set best {}
    foreach {net px py arrival} $leaf_points {
      if {$net eq [$iterm getNet]} continue
      set distance [expr {(abs($px - $x) + abs($py - $y)) / double($microns)}]
      if {$distance > $port_stub_limit} continue
      set load [expr {[dict exists $net_moves $net] ? [dict get $net_moves $net] : 0}]
      set cost [expr {abs($arrival + $stub_delay * $distance - $target) + $port_penalty * $load}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    dict incr net_moves $best
    incr moved
  }

  puts [format "Port registers pass %d: register mean %.1f ps, worst port register %.1f ps from it, %d of %d free ones moved" \
    $pass $target $worst $moved [expr {[llength $late] / 4}]]
  if {!$moved} break
}
