# DETAILED-ROUTE SCHEDULES
# The detailed router's search-and-repair iterations, one list of nine arguments each for drt::step_dr:
# worker size in gcells, offset, maze iterations, cost of a shape, cost of a violation marker, cost of a
# fixed shape, marker decay, rip-up mode (1 every net of the worker, 0 only the nets in violation) and
# whether the guides bind. Iteration 0 is the router's own (as its single-step regression test gives it).
# make route-steps (flow/route_steps.tcl) runs a schedule as a trial; the route stage runs one in place of
# the router's built-in schedule when ROUTE_STAGE_SCHEDULE names it (flow/route_setup.tcl).
#
# Schedules:
#   repair  iteration 0, then only repair iterations: offsets 0 to -6 at the router's shape cost,
#           then offsets 0 to -6 at twice that cost
#   skip2   iteration 0 and 1 as the router's, then the repair iterations of 'repair'
#   small0  iteration 0 alone, with workers of 5 gcells in place of 7
#   large0  iteration 0 alone, with workers of 10 gcells
#   large   iterations 0 and 1 as the router's but with workers of 10 gcells (iteration 1 offset by half a
#           worker, -5), then the repair iterations of 'repair'. Iteration 2, which ripped up every net again
#           for 11% fewer violations in 35 minutes (run full-10), is left out.
# The router routes the workers of one quarter of its checkerboard in batches of up to 1024 and frees them
# only at each batch's end, so its peak memory follows the workers of a batch, not the thread count. At 7
# gcells of 0.57 um a quarter holds about 1,120 workers; at 5 about 2,170 (batches of 1024 smaller
# workers); at 10 about 560 (one batch of fewer, larger workers).
proc ::route_schedule {name} {
  set shape 8
  set marker 32
  set first {7 0 3 8 0 8 0.95 1 true}
  set second {7 -2 3 8 8 8 0.95 1 true}
  set repair {}
  foreach cost [list $shape [expr {2 * $shape}]] {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      lappend repair [list 7 $offset 8 $cost $marker $cost 0.95 0 false]
    }
  }
  switch -- $name {
    repair { return [concat [list $first] $repair] }
    skip2 { return [concat [list $first $second] $repair] }
    small0 { return [list [lreplace $first 0 0 5]] }
    large0 { return [list [lreplace $first 0 0 10]] }
    large { return [concat [list [lreplace $first 0 0 10] [lreplace $second 0 1 10 -5]] $repair] }
    default { error "Route schedule: unknown schedule $name" }
  }
}

# Runs a schedule after the router's pin access and track assignment (router -single_step_dr with the
# given arguments, router being detailed_route or the stage's renamed one) and prints each step's
# violations and time. Stops early once none is left.
proc ::route_by_schedule {router name args} {
  set schedule [::route_schedule $name]
  set start [clock seconds]
  $router -single_step_dr {*}$args
  puts "ROUTE STEPS: pin access and track assignment [expr {[clock seconds] - $start}] s"
  set step 0
  foreach arguments $schedule {
    set begin [clock seconds]
    drt::step_dr {*}$arguments
    set violations [drt::detailed_route_num_drvs]
    puts "ROUTE STEPS: step $step ($arguments) $violations violations, [expr {[clock seconds] - $begin}] s,\
          [expr {([clock seconds] - $start) / 60}] min in all"
    incr step
    if {$violations == 0} {
      break
    }
  }
  drt::step_end
  puts "ROUTE STEPS: $step steps, [drt::detailed_route_num_drvs] violations, [expr {([clock seconds] - $start) / 60}] min"
}
