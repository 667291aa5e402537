# DETAILED ROUTE THREADS
# The stages up to global route run on NUM_CORES threads. The detailed router alone takes ROUTE_THREADS:
# at 8 threads it took about four hours of a full run (runs full-6 and full-7), while the stages before it
# took under two. The count is fixed in the configuration, since the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)

# DETAILED ROUTE BY STEPS
# With ROUTE_STAGE_SCHEDULE set to a schedule of flow/route_schedule.tcl, each call of detailed_route in
# the stage (the route and each antenna repair round) runs that schedule in place of the router's built-in
# one. Empty keeps the built-in schedule. Run full-12 ran 'large' through the stage: 0 violations after
# 123 minutes, at a router peak of 32.6 GB (built-in schedule, run full-10: 1 left after 2 h 54 min, 42.6 GB).
if {[info exists ::env(ROUTE_STAGE_SCHEDULE)] && $::env(ROUTE_STAGE_SCHEDULE) ne ""} {
  source [file join [file dirname [info script]] route_schedule.tcl]
  route_schedule $::env(ROUTE_STAGE_SCHEDULE)
  if {[info commands ::detailed_route_builtin] eq ""} {
    rename ::detailed_route ::detailed_route_builtin
  }
  # The name is written into the procedure, since the stage clears variables of other stages after this hook.
  proc ::detailed_route {args} [format {
    ::route_by_schedule ::detailed_route_builtin %s {*}$args
  } [list $::env(ROUTE_STAGE_SCHEDULE)]]
}
