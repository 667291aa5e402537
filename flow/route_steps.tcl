# DETAILED ROUTE BY STEPS (trial)
# Runs the detailed router from the global-route database one search-and-repair iteration at a time, with
# a schedule of flow/route_schedule.tcl (ROUTE_SCHEDULE) instead of the router's built-in one, and prints
# the violations and the time of each iteration. make route-steps runs it; the route stage uses such a
# schedule only when ROUTE_STAGE_SCHEDULE names one (flow/route_setup.tcl).
#
# In run full-8 the built-in schedule's iterations 1 and 2 ripped up every net again: 47,429 violations to
# 9,900 in 43.5 min, then to 8,770 in 36.5 min, while iteration 3, which reroutes only the nets in
# violation, took 8,770 to 551 in 25.3 min. In run full-11 the schedule 'large' (workers of 10 gcells in
# iterations 0 and 1, no iteration 2) took 35,859, 6,723 and 353 violations in 24, 37 and 27 minutes at a
# peak of 31.6 GB.
source [file join [file dirname [info script]] route_schedule.tcl]

set source_db $::env(ROUTE_SOURCE_DB)
set out_dir $::env(ROUTE_STEPS_DIR)
set schedule_name $::env(ROUTE_SCHEDULE)
# An unknown name stops the trial before the database is read.
route_schedule $schedule_name

read_db $source_db
set_thread_count $::env(ROUTE_THREADS)
file mkdir $out_dir

route_by_schedule detailed_route $schedule_name -output_drc $out_dir/route_drc.rpt \
  -output_maze $out_dir/maze.log -verbose 1
write_db $out_dir/5_2_route.odb
