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
  puts "FAIL bus slack: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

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

# CLOCKS
# Before clock tree synthesis the clk port drives every register itself, and the clocks stay ideal. A
# propagated clock through that one net gives latencies of several nanoseconds.
set root_loads 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    incr root_loads
  }
}
if {$root_loads <= 16} {
  set ::clock_tree_built 1
  set clocks propagated
} else {
  set clocks "ideal, no clock tree"
}
read_sdc constraints/func.sdc
puts "Parasitics $wires, clocks $clocks"

# REGISTERS AND CLOCK GATES
# Each flop is keyed by its RTL name, without the escapes and the cell suffix that synthesis adds
# ($_SDFF_PN0_). A register is captured at D and a clock gate at ENA, so scan paths into SI never count.
set sinks {}
foreach cell [all_registers -cells -edge_triggered] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  lappend sinks $cell D register
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend sinks $cell ENA gate
}

proc rtl_name {cell} {
  regsub {\$[^.]*$} [string map {\\ {}} [get_full_name $cell]] {} name
  return $name
}

set sink_by_name {}
foreach {cell pin_name kind} $sinks {
  set name [rtl_name $cell]
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set sink_by_name $name [list $cell [$cell find_pin $pin_name] $kind $x]
}

proc matching {patterns kinds} {
  set found {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    dict for {name sink} $::sink_by_name {
      if {[lindex $sink 2] in $kinds && [string match $glob $name]} {
        dict set found $name $sink
      }
    }
  }
  return $found
}

proc mean_x {sinks} {
  set sum 0.0
  foreach sink [dict values $sinks] {
    set sum [expr {$sum + [lindex $sink 3]}]
  }
  return [expr {$sum / [dict size $sinks]}]
}

# BUSES
# Each bus has its copies and, per copy, its segments from one register stage to the next, with the
# launch and capture registers of each. $copy is a group number or a unit name.
# Synthesis merges copies whose inputs are equal (the watermark, AGE_PERIOD, reset and enable stages),
# so a segment after such a stage takes its launch registers from every copy, and the stages of a copy
# that was merged away fail for want of registers.
set buses {
  forward_request {0 1 2 3} {
    station {u_fwd_ingress.request_valid[*] u_fwd_ingress.request[*]} {gen_group[$copy].u_fwd_station.*}
    group {gen_group[$copy].u_fwd_station.*} {gen_group[$copy].u_group.*}
  }
  return_request {0 1 2 3} {
    station {u_ret_ingress.request_valid[*] u_ret_ingress.request[*]} {gen_group[$copy].u_ret_station.*}
    group {gen_group[$copy].u_ret_station.*} {gen_group[$copy].u_group.*}
  }
  forward_watermark {0 1 2 3} {
    station {u_fwd_ingress.watermark[*]} {gen_group[$copy].u_fwd_mark.*}
    group {gen_group[*].u_fwd_mark.*} {gen_group[$copy].u_group.*}
  }
  return_watermark {0 1 2 3} {
    station {u_ret_ingress.watermark[*]} {gen_group[$copy].u_ret_mark.*}
    group {gen_group[*].u_ret_mark.*} {gen_group[$copy].u_group.*}
  }
  forward_result {0 1 2 3} {
    egress {gen_group[$copy].u_group.gen_bank[*].u_bank.fwd_result_valid gen_group[$copy].u_group.gen_bank[*].u_bank.result_*
            gen_group[$copy].u_group.fwd_result[*]} {u_fwd_egress.*}
  }
  return_result {0 1 2 3} {
    egress {gen_group[$copy].u_group.gen_bank[*].u_bank.ret_result_valid gen_group[$copy].u_group.gen_bank[*].u_bank.result_*
            gen_group[$copy].u_group.ret_result[*]} {u_ret_egress.*}
  }
  forward_credit {0 1 2 3} {
    stage {gen_group[$copy].u_group.fwd_credit} {gen_group[$copy].u_fwd_credit_pipe.*}
    ingress {gen_group[$copy].u_fwd_credit_pipe.*} {u_fwd_ingress.*}
  }
  return_credit {0 1 2 3} {
    stage {gen_group[$copy].u_group.ret_credit} {gen_group[$copy].u_ret_credit_pipe.*}
    ingress {gen_group[$copy].u_ret_credit_pipe.*} {u_ret_ingress.*}
  }
  counter_event {0 1 2 3} {
    stage {gen_group[$copy].u_group.event_valid gen_group[$copy].u_group.count_event[*]} {gen_group[$copy].u_event_pipe.*}
    counters {gen_group[$copy].u_event_pipe.*} {u_counters.*}
  }
  counter_event_credit {0 1 2 3} {
    stage {u_counters.event_credit[*]} {gen_group[$copy].u_event_credit_pipe.*}
    group {gen_group[$copy].u_event_credit_pipe.*} {gen_group[$copy].u_group.*}
  }
  age_period {0 1 2 3} {
    stage1 {u_regs.u_core.age_period[*] u_regs.u_core.age_written} {gen_group[$copy].u_age_pipe.stage[*]}
    stage2 {gen_group[*].u_age_pipe.stage[*]} {gen_group[$copy].u_age_pipe.out_data[*]}
    group {gen_group[*].u_age_pipe.out_data[*]} {gen_group[$copy].u_group.*}
  }
  return_statistics {0} {
    stage1 {u_ret_egress.*} {u_ret_stat_pipe.stage[*]}
    stage2 {u_ret_stat_pipe.stage[*]} {u_ret_stat_pipe.out_data[*]}
    regs {u_ret_stat_pipe.out_data[*]} {u_regs.u_core.*}
  }
  core_reset {fwd_ingress ret_ingress fwd_egress ret_egress counters init regs} {
    stage1 {u_core_reset.*} {u_${copy}_rst.stage*}
    stage2 {u_*_rst.stage* gen_group[*].u_group_rst.stage*} {u_${copy}_rst.out_data}
    unit {u_*_rst.out_data gen_group[*].u_group_rst.out_data} {u_${copy}.*}
  }
  group_reset {0 1 2 3} {
    stage1 {u_core_reset.*} {gen_group[$copy].u_group_rst.stage*}
    stage2 {u_*_rst.stage* gen_group[*].u_group_rst.stage*} {gen_group[$copy].u_group_rst.out_data}
    group {u_*_rst.out_data gen_group[*].u_group_rst.out_data} {gen_group[$copy].*}
  }
  core_enable {fwd ret} {
    stage1 {u_init.enable} {u_${copy}_enable_pipe.stage*}
    stage2 {u_*_enable_pipe.stage*} {u_${copy}_enable_pipe.out_data}
    ingress {u_*_enable_pipe.out_data} {u_${copy}_ingress.*}
  }
}

# MEASUREMENT
# A segment's width counts the launch registers in the fan-in of its capture endpoints, and its span is
# the distance between the mean x of those registers and of the endpoints.
# ROUTED LAYERS
# The share of each layer in the routed length of the nets on a path, largest first, for the bus plan.
set wire_shape [odb::new_dbWirePathShape]
set wire_path [odb::new_dbWirePath]
proc path_layers {end} {
  set lengths {}
  foreach pin [[$end path] pins] {
    if {![sta::Pin_is_driver $pin]} continue
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set iterator [odb::new_dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $::wire_path]} {
      while {[$iterator getNextShape $::wire_shape]} {
        set shape [odb::dbWirePathShape_shape_get $::wire_shape]
        if {[$shape isVia]} continue
        dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
    odb::delete_dbWirePathItr $iterator
  }
  set total [tcl::mathop::+ 0 {*}[dict values $lengths]]
  if {$total == 0} {
    return "none"
  }
  set shares {}
  foreach {layer length} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
    if {$length >= 0.1 * $total} {
      lappend shares [format "%s:%.0f%%" $layer [expr {100.0 * $length / $total}]]
    }
  }
  return [join $shares ,]
}

set rows 0
set failures 0
foreach {bus copies segments} $buses {
  foreach copy $copies {
    foreach {segment launch_patterns capture_patterns} $segments {
      incr rows
      set launch_patterns [subst -nocommands $launch_patterns]
      set capture_patterns [subst -nocommands $capture_patterns]
      set launch [matching $launch_patterns register]
      set capture [matching $capture_patterns {register gate}]
      if {![dict size $launch]} {
        puts "FAIL bus slack: $bus copy $copy has no launch registers for segment $segment ($launch_patterns)"
        incr failures
        continue
      }
      if {![dict size $capture]} {
        puts "FAIL bus slack: $bus copy $copy has no capture registers for segment $segment ($capture_patterns)"
        incr failures
        continue
      }

      set pins {}
      foreach sink [dict values $capture] {
        lappend pins [lindex $sink 1]
      }
      set ends [find_timing_paths -from [lmap sink [dict values $launch] {lindex $sink 0}] -to $pins -path_delay max \
        -scenes slow -group_path_count [llength $pins] -endpoint_path_count 1]
      set endpoints {}
      foreach end $ends {
        set name [rtl_name [[$end pin] instance]]
        dict set endpoints $name [dict get $capture $name]
      }
      set starts {}
      if {[llength $ends]} {
        foreach cell [get_fanin -to [lmap end $ends {$end pin}] -startpoints_only -only_cells -flat] {
          set name [rtl_name $cell]
          if {[dict exists $launch $name]} {
            dict set starts $name [dict get $launch $name]
          }
        }
      }
      if {![dict size $starts]} {
        puts "FAIL bus slack: $bus copy $copy has no timed path for segment $segment from $launch_patterns to $capture_patterns"
        incr failures
        continue
      }

      set worst [lindex $ends 0]
      foreach end $ends {
        if {[$end slack] < [$worst slack]} { set worst $end }
      }
      set slack [$worst slack]
      set span [expr {abs([mean_x $starts] - [mean_x $endpoints])}]
      puts [format "BUS %s copy=%s segment=%s width=%d endpoints=%d span_um=%.1f slack_ps=%.1f layers=%s" $bus $copy \
        $segment [dict size $starts] [dict size $endpoints] $span [expr {$slack * 1e12}] [path_layers $worst]]
    }
  }
}

if {$failures} {
  puts "FAIL bus slack: $failures of $rows rows not measured in [file tail $database], wires $wires, clocks $clocks"
  exit 1
}
puts "PASS bus slack: $rows rows in [file tail $database], wires $wires, clocks $clocks"
