set database build/flow/results/asap7/rpt_tracker/eco/6_final.odb
if {[info exists ::env(FIGURES_DB)]} {
  set database $::env(FIGURES_DB)
}
set corner SS
if {[info exists ::env(FIGURES_CORNER)]} {
  set corner $::env(FIGURES_CORNER)
}
if {$corner ni {SS TT FF}} {
  puts "ERROR integration figures: corner $corner is not SS, TT or FF"
  exit 1
}
set spef build/signoff/parasitics/$corner.spef
if {[info exists ::env(FIGURES_SPEF)]} {
  set spef $::env(FIGURES_SPEF)
}
set activity build/signoff/activity/activity.tcl
if {[info exists ::env(FIGURES_ACTIVITY)]} {
  set activity $::env(FIGURES_ACTIVITY)
}
foreach file [list $database $spef $activity] {
  if {![file exists $file]} {
    puts "ERROR integration figures: no file $file"
    exit 1
  }
}

# LIBERTY
# One corner per session. The SRAM macros have a typical view only, which serves every corner.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $library/asap7sc7p5t_$file
  }
}
read_liberty $library/fakeram_256x128.lib
read_liberty $library/fakeregfile_128x64.lib

# DATABASE AND PARASITICS
# Before clock tree synthesis the clk port drives every register itself, and its propagated latency
# means nothing, so only a database with a tree is measured.
read_db $database
set block [ord::get_db_block]
set root_loads 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    incr root_loads
  }
}
if {$root_loads > 16} {
  puts "ERROR integration figures: no clock tree in [file tail $database], the clk port drives $root_loads pins"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A driver without parasitics must have no load, as the unread inputs and the tree's dummy loads have.
# Anything else means that the SPEF does not belong to the database.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {^Found [0-9]+ unannotated drivers} $annotation]} {
  puts "ERROR integration figures: no parasitic annotation report"
  exit 1
}
set missing 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {[regexp {^Found ([0-9]+) partially} $name -> partial]} {
    incr missing $partial
  } elseif {$name ne "" && [llength [sta::net_load_pins [[sta::find_pin $name] net]]] > 0} {
    incr missing
  }
}
if {$missing > 0} {
  puts "ERROR integration figures: $missing loaded nets have no or partial parasitics in $spef"
  exit 1
}
puts "figures: corner $corner, [file tail $database], wires from $spef, constraints/func.sdc"

# OUTLINE
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
puts [format "outline: die %.3f x %.3f um" [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set tracks [$grid getGridY]
puts [format "tracks: M4 from y %.3f um, pitch %.3f um" [ord::dbu_to_microns [lindex $tracks 0]] \
  [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]]

# PIN ORDER
# Each edge is listed from north to south (west, east) or from west to east (north, south), with runs
# of one bus joined into one line.
proc index_ranges {indices} {
  set ranges {}
  set first [lindex $indices 0]
  set last $first
  set step 0
  foreach index [lrange $indices 1 end] {
    set difference [expr {$index - $last}]
    if {abs($difference) == 1 && ($step == 0 || $difference == $step)} {
      set step $difference
      set last $index
      continue
    }
    lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
    set first $index
    set last $index
    set step 0
  }
  lappend ranges [expr {$first == $last ? $first : "$first:$last"}]
  return [join $ranges ,]
}

set edges {west {} east {} north {} south {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == 0} {
    set edge west
    set position [expr {-$y}]
  } elseif {[$box xMax] == $die_width} {
    set edge east
    set position [expr {-$y}]
  } elseif {[$box yMax] == $die_height} {
    set edge north
    set position $x
  } elseif {[$box yMin] == 0} {
    set edge south
    set position $x
  } else {
    puts "ERROR integration figures: pin [$bterm getName] is on no edge"
    exit 1
  }
  dict lappend edges $edge [list $position [$bterm getName] [lsort -unique $layers]]
}

foreach edge {west east north south} {
  set pins [lsort -integer -index 0 [dict get $edges $edge]]
  puts "pins $edge: [llength $pins]"
  set bus ""
  set bus_layers {}
  foreach pin [concat $pins {{0 {} {}}}] {
    lassign $pin position name layers
    if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> this index]} {
      set this ""
    }
    if {$this ne $bus || $layers ne $bus_layers} {
      if {$bus ne ""} {
        set label $bus
        if {[lindex $indices 0] ne ""} {
          set label "$bus\[[index_ranges $indices]\]"
        }
        puts [format "  %-28s %3d pins %-4s %s %.3f to %.3f um" $label [llength $indices] $bus_layers \
          [expr {$edge in {west east} ? "y" : "x"}] [ord::dbu_to_microns [expr {abs($start)}]] \
          [ord::dbu_to_microns [expr {abs($end)}]]]
      }
      set bus $this
      set bus_layers $layers
      set indices {}
      set start $position
    }
    lappend indices $index
    set end $position
  }
}

# PIN SPANS
foreach edge {west east} {
  set spans {}
  foreach pin [lsort -integer -index 0 [dict get $edges $edge]] {
    lassign $pin position name layers
    regexp {^[^\[]+} $name bus
    dict update spans $bus span {
      if {![info exists span]} {
        set span [list 0 $position $position {}]
      }
      lassign $span count first last bus_layers
      set span [list [incr count] $first $position [lsort -unique [concat $bus_layers $layers]]]
    }
  }
  dict for {bus span} $spans {
    lassign $span count first last layers
    puts [format "span %s %s: %d pins on %s, y %.3f to %.3f um" $edge $bus $count $layers \
      [ord::dbu_to_microns [expr {-$first}]] [ord::dbu_to_microns [expr {-$last}]]]
  }
}

# SUPPLY PINS
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    puts "ERROR integration figures: no supply pin $net"
    exit 1
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax] [[$shape getTechLayer] getName]]
    }
  }
  set shapes [lsort -integer -index 0 $shapes]
  lassign [lindex $shapes 0] left right bottom top layer
  lassign [lindex $shapes 1] next
  lassign [lindex $shapes end] last
  puts [format "supply %s: %d shapes on %s, %.3f um wide, x %.3f to %.3f um at %.3f um pitch, y %.3f to %.3f um" \
    $net [llength $shapes] [lsort -unique [lmap shape $shapes {lindex $shape 4}]] \
    [ord::dbu_to_microns [expr {$right - $left}]] [ord::dbu_to_microns $left] [ord::dbu_to_microns $last] \
    [ord::dbu_to_microns [expr {$next - $left}]] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $top]]
}

# CLOCK ARRIVAL
# A register's arrival is midway between its early and late rising clock edge, as sign-off takes it.
# SRAM clock pins are left out.
foreach clock {clk pclk} {
  set arrivals($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late <= 0.0} {
      puts "ERROR integration figures: no propagated $clock arrival at [get_full_name $pin]"
      exit 1
    }
    set arrival [expr {($early + $late) / 2.0}]
    dict set arrival_of($clock) [get_full_name [$pin instance]] $arrival
    lappend arrivals($clock) $arrival
  }
  if {[llength $arrivals($clock)] == 0} {
    puts "ERROR integration figures: no registers on $clock"
    exit 1
  }
  set times $arrivals($clock)
  set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "insertion %s %s: %d registers, %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $clock $corner \
    [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean($clock) \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

# PORT REGISTERS AND PORT SLACK
# A port register is captured from an input of the interface or launches an output of it. Its offset is
# taken from the mean arrival of every register of its clock. Slack is the worst path through the ports.
set interfaces {
  forward_in  clk  {fwd_in_valid fwd_in_data[*]} {}
  forward_out clk  {} {fwd_in_credit fwd_in_ready fwd_res_valid fwd_res_data[*]}
  return_in   clk  {ret_in_valid ret_in_data[*]} {}
  return_out  clk  {} {ret_in_credit ret_in_ready ret_sts_valid ret_sts_data[*]}
  counter     clk  {} {cnt_valid cnt_data[*]}
  apb         pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
  scan        {}   {scan_in[*]} {scan_out[*]}
  reset       {}   {rst_n presetn} {}
}
foreach {interface clock inputs outputs} $interfaces {
  set cells {}
  set paths {}
  if {$inputs ne ""} {
    set cells [concat $cells [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells -flat]]
    lappend paths -from [get_ports $inputs]
  }
  if {$outputs ne ""} {
    set cells [concat $cells [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells -flat]]
    lappend paths -to [get_ports $outputs]
  }

  set slacks {}
  foreach {side label} {max setup min hold} {
    if {$interface eq "reset" && $side eq "min"} continue
    foreach {from_or_to ports} $paths {
      set ends [find_timing_paths $from_or_to $ports -path_delay $side -group_path_count 1]
      if {[llength $ends] == 0} {
        puts "ERROR integration figures: no $label path $from_or_to the $interface ports"
        exit 1
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[$end slack] < [$worst slack]} {
          set worst $end
        }
      }
      lappend slacks [format "%s %s %+.1f ps at %s" $label [string range $from_or_to 1 end] \
        [expr {[$worst slack] * 1e12}] [get_full_name [[$worst path] pin]]]
    }
  }

  if {$clock ne ""} {
    set times {}
    foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
      if {[dict exists $arrival_of($clock) $cell]} {
        lappend times [dict get $arrival_of($clock) $cell]
      }
    }
    if {[llength $times] == 0} {
      puts "ERROR integration figures: no $clock registers on the $interface ports"
      exit 1
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set offset [expr {max($latest - $mean($clock), $mean($clock) - $earliest)}]
    puts [format "port registers %s %s: %d on %s, %.1f to %.1f ps, up to %.1f ps from the mean" \
      $interface $corner [llength $times] $clock $earliest $latest $offset]
  }
  foreach line $slacks {
    puts "port slack $interface $corner: $line"
  }
}

# WORKLOAD ACTIVITY
# Sign-off's annotation gives each pin its transitions per second and the share of time at 1.
namespace eval ::so {}
source $activity
set clock_rate [lindex $::so::activity(clk) 0]
if {$clock_rate <= 0.0} {
  puts "ERROR integration figures: no clk activity in $activity"
  exit 1
}
foreach port {fwd_in_valid ret_in_valid fwd_res_valid ret_sts_valid cnt_valid} {
  puts [format "activity %s: high %.1f%% of the run" $port [expr {100.0 * [lindex $::so::activity($port) 1]}]]
}
set enables {}
set writes {}
foreach name [array names ::so::activity *u_bank.u_sram.u_macro.ce_in] {
  lappend enables [lindex $::so::activity($name) 1]
  lappend writes [lindex $::so::activity([string map {ce_in we_in} $name]) 1]
}
if {[llength $enables] != 16} {
  puts "ERROR integration figures: [llength $enables] bank enables in $activity, not 16"
  exit 1
}
puts [format "activity banks: clock enabled in %.1f%% of cycles (%.1f%% to %.1f%%), written in %.1f%%" \
  [expr {100.0 * [tcl::mathop::+ {*}$enables] / 16}] [expr {100.0 * [tcl::mathfunc::min {*}$enables]}] \
  [expr {100.0 * [tcl::mathfunc::max {*}$enables]}] [expr {100.0 * [tcl::mathop::+ {*}$writes] / 16}]]
set toggles 0.0
set count 0
foreach name [array names ::so::activity *.QN] {
  set toggles [expr {$toggles + [lindex $::so::activity($name) 0]}]
  incr count
}
if {$count == 0} {
  puts "ERROR integration figures: no register outputs in $activity"
  exit 1
}
puts [format "activity registers: %d outputs, %.3f transitions per clk cycle on average" $count \
  [expr {$toggles / $count / $clock_rate * 2.0}]]
