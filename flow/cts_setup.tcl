# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, balanced apart from the registers. Each
# SRAM clock pin is taken off its clock gate for the tree and put back after it (cts_repair.tcl), so that
# the gate in the bank channel is a sink of the register tree and drives its macro directly.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend ::sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Took [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins off their gates"

# CLOCK GATE CLONES
# A gate's enable must arrive before the gate's own clock edge, which comes early by the delay from the gate
# to its registers. Under one gate with a buffer tree below it, that cost about 250 ps of the cycle. Each
# gate with more than clone_limit sinks is cloned, the sinks split by position into clusters of at most that
# many, so that every gate drives its registers with no buffer between. All gates take the LVT flavour that
# the tree uses, sized to their load; the SRAM gates drive their macro's clock pin alone.
set clone_limit 16
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs {}; set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x; lappend ys $y
  }
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set keyed {}
  foreach iterm $sinks { lappend keyed [list [lindex [$iterm getAvgXY] $axis] $iterm] }
  set keyed [lsort -integer -index 0 $keyed]
  set count [expr {int(ceil(double([llength $sinks]) / $limit))}]
  set half [expr {($count / 2) * $limit}]
  set first {}; set second {}
  foreach entry [lrange $keyed 0 [expr {$half - 1}]] { lappend first [lindex $entry 1] }
  foreach entry [lrange $keyed $half end] { lappend second [lindex $entry 1] }
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}
proc gate_master {sinks} {
  set size [expr {[llength $sinks] <= 1 ? 4 : ([llength $sinks] <= 8 ? 2 : 3)}]
  return [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_L]
}
set block [ord::get_db_block]
set sram_gates {}
foreach {iterm net} $::sram_clock_pins {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { dict set sram_gates [[$driver getInst] getName] 1 }
}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { lappend gates $inst }
}
set clones 0
foreach inst $gates {
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  if {[dict exists $sram_gates [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set clusters [split_sinks $sinks $clone_limit]
  $inst swapMaster [gate_master [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$inst getName]_clone_$index"
    set clone [odb::dbInst_create $block [gate_master $cluster] $name]
    # A Verilog module keeps instances and nets in one name space, so the net may not share the clone's name.
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    set sx 0; set sy 0
    foreach iterm $cluster {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation [expr {$sx / [llength $cluster]}] [expr {$sy / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "Cloned clock gates: [llength $gates] gates, $clones clones, at most $clone_limit sinks each"

# SCAN ENABLE TREE
# The functional constraints hold scan_en at 0, so repair skips its net, which reaches every scan flop and
# clock gate. The case analysis is lifted for this one repair so that the net gets its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "scan_en drives [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]] pins"
