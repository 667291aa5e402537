# Chains are cut by clock domain and then by placed position. Each chain takes one horizontal band of its
# domain's flops, runs east along the lower half of the band and returns west along the upper half, so
# that both ends sit near the scan pins on the west edge.
set block [ord::get_db_block]
set chain_count [llength [get_ports scan_in*]]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLOCK DOMAINS
set flop_count 0
foreach clock {clk pclk} {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend flops($clock) [concat [location $inst] [list $inst]]
  }
  incr flop_count [llength $flops($clock)]
}
set chains(pclk) 0
if {[llength $flops(pclk)]} {
  set chains(pclk) [expr {max(1, round($chain_count * double([llength $flops(pclk)]) / $flop_count))}]
}
set chains(clk) [expr {$chain_count - $chains(pclk)}]

# CHAIN ORDER
set order {}
foreach clock {clk pclk} {
  set sorted [lsort -integer -index 1 $flops($clock)]
  set total [llength $sorted]
  for {set band 0} {$band < $chains($clock)} {incr band} {
    set members [lrange $sorted [expr {$band * $total / $chains($clock)}] [expr {($band + 1) * $total / $chains($clock) - 1}]]
    set half [expr {[llength $members] / 2}]
    set east [lsort -integer -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $members $half end]]
    set chain {}
    foreach entry [concat $east $west] { lappend chain [lindex $entry 2] }

    # A chain must not end on the first stage of a synchronizer, so the last other flop is moved to its end.
    # Swapping the last two alone left chain 15 of run full-4b ending on u_regs.u_armed_sync.first_stage.
    for {set last [expr {[llength $chain] - 1}]} {$last > 0} {incr last -1} {
      if {![string match *first_stage* [[lindex $chain $last] getName]]} break
    }
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
    lappend order $chain
  }
}

# STITCHING
set index 0
foreach chain $order {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The RTL ties scan_out low until now: drop the tie cell, or the buffer behind a shared tie, and hand
  # the port to the chain.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {![regexp {^(TIELO|BUF)} [[$driver getMaster] getName]]} {
        error "scan_out\[$index\] is driven by [$driver getName]"
      }
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        set pins [$net getITerms]
        set tie [[lindex $pins 0] getInst]
        if {[llength $pins] == 1 && ![llength [$net getBTerms]] && [string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $net
        }
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $tied
  }
  $scan_out connect $previous
  puts "Scan chain $index: [llength $chain] flops"
  incr index
}
