# CONSTRAINT MATCHES
# Read the constraints again with object queries that fail when they match nothing.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::loose_$query
  proc ::$query {args} [string map [list QUERY $query] {
    if {"-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [::loose_QUERY {*}[lrange $args 0 end-1] [list $pattern]]]} {
          error "QUERY $pattern matches nothing in $::env(RPT_SDC_FILE)"
        }
      }
    }
    return [::loose_QUERY {*}$args]
  }]
}
set result [catch {read_sdc $::env(RPT_SDC_FILE)} message]
foreach query $queries {
  rename ::$query {}
  rename ::loose_$query ::$query
}
if {$result} {
  error $message
}

# UNCONSTRAINED ENDPOINTS
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_input_delay \
    -no_output_delay]} {
  error "timing setup is incomplete"
}
