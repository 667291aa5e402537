set results build/flow/results/asap7/rpt_tracker/base
set database $results/4_cts.odb
foreach stage {5_route 6_final} {
  if {[file exists $results/$stage.odb]} {
    set database $results/$stage.odb
  }
}
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
if {![file exists $database]} {
  puts "FAIL clock: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# TREE
# Before clock tree synthesis the clk port drives every register itself. A built tree leaves it one
# root buffer.
set root_loads 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    incr root_loads
  }
}
if {$root_loads > 16} {
  puts "FAIL clock: no clock tree in [file tail $database], the clk port drives $root_loads pins; give a database after clock tree synthesis"
  exit 1
}

# LIBERTY
# The SRAM macros have a typical view only, which serves both corners, as in the flow.
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set thresholds {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict set thresholds $vt 1
  }
}
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt [dict keys $thresholds] {
    set name ${vt}VT
    foreach file [list AO_${name}_${tag}_nldm_211120.lib.gz INVBUF_${name}_${tag}_nldm_220122.lib.gz \
                    OA_${name}_${tag}_nldm_211120.lib.gz SIMPLE_${name}_${tag}_nldm_211120.lib.gz \
                    SEQ_${name}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $library/asap7sc7p5t_$file
    }
  }
  read_liberty -corner $corner $library/fakeram_256x128.lib
  read_liberty -corner $corner $library/fakeregfile_128x64.lib
}

# PARASITICS
# A routed database is read with the flow's extracted parasitics beside it (6_final.spef). Before
# routing, wires are estimated from placement as the flow does, with clock wires on M5.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set spef [file rootname $database].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set wires "extracted from [file tail $spef]"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# SINKS
# The registers of clk, SRAM macros aside. Port registers are those on a path from a descriptor input or
# to a result, status, credit, ready or counter output. scan_en reaches every register, and rst_n only the
# reset synchronizer with a bound that ignores clock latency, so neither is counted.
set registers {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    lappend registers $pin
  }
}
set port_cells {}
set inputs [get_ports {fwd_in_valid fwd_in_data[*] ret_in_valid ret_in_data[*]}]
set outputs [get_ports {fwd_in_credit fwd_in_ready fwd_res_* ret_in_credit ret_in_ready ret_sts_* cnt_*}]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

# LATENCY
# Each register's latency is the rising clk edge at its clock pin, midway between the early and the late
# arrival, at each corner.
sta::worst_slack_cmd max
proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $corner [$path arrival]
      }
    }
    $paths finish
  }
  return $found
}

set port_count 0
foreach pin $registers {
  set port [dict exists $port_cells [get_full_name [$pin instance]]]
  incr port_count $port
  dict for {corner times} [latencies $pin] {
    set latency [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
    dict lappend all $corner $latency
    if {$port} {
      dict lappend ports $corner $latency
    }
  }
}
if {![info exists all] || ![info exists ports] || [dict size $all] != 2} {
  puts "FAIL clock: no propagated clk latency at the registers of [file tail $database]"
  exit 1
}

# FIGURES
# The plan bounds each port register to the larger of 5% of the period and 30 ps (41.7 ps) from the mean
# arrival of all clk registers, at every corner, and aims at 30 ps.
set limit 41.7
set aim 30.0
set worst_offset 0.0
set worst_corner slow
foreach corner {slow fast} {
  set times [dict get $all $corner]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offset 0.0
  foreach time [dict get $ports $corner] {
    set offset [expr {max($offset, abs($time - $mean))}]
  }
  puts [format "clk %s: insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers; %d port registers up to %.1f ps from the mean" \
    $corner $earliest $latest $mean [expr {$latest - $earliest}] [llength $times] $port_count $offset]
  if {$offset > $worst_offset} {
    set worst_offset $offset
    set worst_corner $corner
  }
}

set result [format "clock: port registers up to %.1f ps from the mean clk arrival (%s) in %s, wires %s" \
  $worst_offset $worst_corner [file tail $database] $wires]
if {$worst_offset > $limit} {
  puts "FAIL $result, above the bound of $limit ps"
  exit 1
}
if {$worst_offset > $aim} {
  puts "PASS $result, within the bound of $limit ps but above the aim of $aim ps"
} else {
  puts "PASS $result, within the aim of $aim ps"
}
