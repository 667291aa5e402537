# DETAILED ROUTE BY STEPS (trial)
# Runs the detailed router from the global-route database one search-and-repair iteration at a time, with
# a schedule chosen here instead of the router's built-in one, and prints the violations and the time of
# each iteration. make route-steps runs it; the flow's route stage does not use it.
#
# Each step gives the router's nine iteration arguments: worker size in gcells, offset, maze iterations,
# cost of a shape, cost of a violation marker, cost of a fixed shape, marker decay, rip-up mode
# (1 every net of the worker, 0 only the nets in violation) and whether the guides bind. Iteration 0 is
# the router's own (as its single-step regression test gives it). In run full-8 the built-in schedule's
# iterations 1 and 2 ripped up every net again: 47,429 violations to 9,900 in 43.5 min, then to 8,770 in
# 36.5 min, while iteration 3, which reroutes only the nets in violation, took 8,770 to 551 in 25.3 min.
#
# Schedules (ROUTE_SCHEDULE):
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

set source_db $::env(ROUTE_SOURCE_DB)
set out_dir $::env(ROUTE_STEPS_DIR)
set schedule_name $::env(ROUTE_SCHEDULE)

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
switch -- $schedule_name {
  repair {
    set schedule [concat [list $first] $repair]
  }
  skip2 {
    set schedule [concat [list $first $second] $repair]
  }
  small0 {
    set schedule [list [lreplace $first 0 0 5]]
  }
  large0 {
    set schedule [list [lreplace $first 0 0 10]]
  }
  large {
    set schedule [concat [list [lreplace $first 0 0 10] [lreplace $second 0 1 10 -5]] $repair]
  }
  default {
    error "Route steps: unknown schedule $schedule_name"
  }
}

read_db $source_db
set_thread_count $::env(ROUTE_THREADS)
file mkdir $out_dir

set start [clock seconds]
detailed_route -single_step_dr -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/maze.log -verbose 1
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
write_db $out_dir/5_2_route.odb
