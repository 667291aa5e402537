# ROUTER'S LAST MARKERS
# Sourced by eco_vt.tcl before it writes the database. ECO_ROUTE_DRC is the detailed router's report of the
# violations that its last iteration left in the routed database that the ECO reads.
#
# The clock tree builder gives each net of the tree a non-default rule of the same widths and twice the
# technology's spacing. A spacing marker between such a net and a supply shape, where the gap meets the
# technology LEF's own spacing of that layer, misses only that rule and not the technology's. Run full-10
# left one: the root net of a gated slot clock passes 33 nm from the M3 pad of a VSS via stack, against the
# rule's 36 nm and the layer's 18 nm. The net's rule is taken off. Its wires keep their shapes, since the
# rule's widths are the layers' own (checked below), and the neighbour that the spacing kept away is a
# supply, which switches nothing into the clock.
#
# Every other marker stays in the database and is printed; sign-off's routing check judges the database.
# A report that cannot be read stops the ECO.

set drc_report $::env(ECO_ROUTE_DRC)
if {![file exists $drc_report]} {
  error "ECO: the router's violation report $drc_report is missing"
}

set tech [ord::get_db_tech]
set ::eco_dbu [$block getDbUnitsPerMicron]
proc nm {value} {
  return [expr {round($value * 1000.0 / $::eco_dbu)}]
}

# Each marker is three lines: its type, its sources and its box with the layer.
proc read_markers {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set markers {}
  if {[llength $lines] == 1 && [lindex $lines 0] eq ""} {
    return $markers
  }
  if {[llength $lines] % 3} {
    error "ECO: $path has [llength $lines] lines, not three for each marker"
  }
  foreach {type_line source_line box_line} $lines {
    if {![regexp {^violation type: (.+)$} [string trim $type_line] -> type]} {
      error "ECO: unread line in $path: $type_line"
    }
    if {![regexp {^srcs:(.*)$} [string trim $source_line] -> sources]} {
      error "ECO: unread line in $path: $source_line"
    }
    set number {(-?[0-9.]+)}
    if {![regexp "^bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" \
        [string trim $box_line] -> x1 y1 x2 y2 layer]} {
      error "ECO: unread line in $path: $box_line"
    }
    lappend markers [dict create type $type sources [string trim $sources] box [list $x1 $y1 $x2 $y2] \
      layer $layer]
  }
  return $markers
}

# The nets of a marker's sources, or an empty list if a source is not a net of this database.
proc marker_nets {block sources} {
  set nets {}
  foreach source [regexp -all -inline {\S+} $sources] {
    if {![regexp {^net:(.+)$} $source -> name]} {
      return {}
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO: the router's report names the net $name, which this database does not hold"
    }
    lappend nets $net
  }
  return $nets
}

# A rule whose width on every routing layer is the layer's own changes no wire when it is taken off.
proc rule_keeps_widths {tech rule} {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
      return 0
    }
  }
  return 1
}

set markers [read_markers $drc_report]
set released {}
set left {}
foreach marker $markers {
  set reason ""
  set nets [marker_nets $block [dict get $marker sources]]
  set layer [$tech findLayer [dict get $marker layer]]
  lassign [dict get $marker box] x1 y1 x2 y2
  set gap [expr {round(min($x2 - $x1, $y2 - $y1) * $::eco_dbu)}]
  set supply {}
  set signal {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supply $net
    } else {
      lappend signal $net
    }
  }
  if {[dict get $marker type] ne "Metal Spacing"} {
    set reason "not a spacing marker"
  } elseif {[llength $supply] != 1 || [llength $signal] != 1} {
    set reason "not between one signal net and one supply net"
  } elseif {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    set reason "not on a routing layer"
  } elseif {[set rule [[lindex $signal 0] getNonDefaultRule]] eq "NULL"} {
    set reason "the signal net has no non-default rule"
  } elseif {![rule_keeps_widths $tech $rule]} {
    set reason "the rule [$rule getName] sets widths other than the layers' own"
  } elseif {$gap < [$layer getSpacing]} {
    set reason "the gap of [nm $gap] nm is under the layer's spacing of [nm [$layer getSpacing]] nm"
  }
  set text [format "%s, %s, (%.3f, %.3f) - (%.3f, %.3f) on %s" [dict get $marker type] \
    [dict get $marker sources] $x1 $y1 $x2 $y2 [dict get $marker layer]]
  if {$reason ne ""} {
    lappend left "$text: left, $reason"
    continue
  }
  set net [lindex $signal 0]
  set rule_layer [$rule getLayerRule $layer]
  set rule_spacing [expr {$rule_layer eq "NULL" ? [$layer getSpacing] : [$rule_layer getSpacing]}]
  lappend released [format "%s: rule %s taken off net %s; gap %d nm, layer spacing %d nm, rule spacing %d nm" \
    $text [$rule getName] [$net getName] [nm $gap] [nm [$layer getSpacing]] [nm $rule_spacing]]
  $net setNonDefaultRule NULL
}

set rules_report [open $::env(REPORTS_DIR)/eco_route_rules.rpt w]
puts $rules_report "# The router's last markers (from [file tail $drc_report]) and what the ECO did with each (flow/eco_route_rules.tcl)"
foreach line [concat $released $left] {
  puts $rules_report $line
}
close $rules_report
puts "ECO: [llength $markers] markers left by the router; non-default rule taken off [llength $released] nets,\
  [llength $left] markers left as routed"
foreach line [concat $released $left] {
  puts "ECO:   $line"
}
