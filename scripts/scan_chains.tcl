set results build/flow/results/asap7/rpt_tracker/base
set database $results/3_place.odb
foreach stage {4_cts 5_route 6_final} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
  }
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set output build/checks/scan
if {[info exists ::env(CHECK_OUT)]} {
  set output $::env(CHECK_OUT)
}
read_db $database
set block [ord::get_db_block]

# TRACE
# From a net, find every scan input and scan_out port that it reaches through buffers and inverters,
# with the number of inverters on the way. A flop output that also drives logic or a functional port
# reaches those too, and they are passed over.
proc next_stages {net inversions} {
  set stages {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stages [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend stages [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend stages {*}[next_stages $output_net [expr {$inversions + ($kind eq "INV")}]]
      }
    }
  }
  return $stages
}

set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}

# Every flop stage inverts, because SDFH has only QN.
file mkdir $output
set file [open $output/chains.txt w]
set index 0
set lengths {}
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set kind ""
  set end ""
  while {$net ne "NULL" && $length <= $flop_count} {
    set stages [next_stages $net 0]
    if {[llength $stages] != 1} {
      set end "[llength $stages] next stages after $length flops"
      break
    }
    lassign [lindex $stages 0] kind object extra
    incr inversions $extra
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        set end "$object after $length flops"
      }
      break
    }
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$end eq "" && $kind ne "port"} {
    set end "it stops after $length flops"
  }
  if {$end ne ""} {
    puts "FAIL scan shift: chain $index does not reach scan_out\[$index\] ($end)"
    exit 1
  }
  puts $file "$index $length [expr {$inversions % 2}]"
  lappend lengths $length
  incr index
}
close $file
if {$index != 16} {
  puts "FAIL scan shift: $index scan_in ports, not 16"
  exit 1
}
puts "Scan chains in [file tail $database]: lengths $lengths, [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"

write_verilog $output/netlist.v
