# GLOBAL-ROUTE TRIAL
# Global route of the clock-tree database with the layer adjustments of GRT_TRIAL_ADJUSTMENTS (pairs of
# layer and adjustment, as GRT_LAYER_ADJUSTMENTS in config.mk), to compare settings before a run. It runs
# the router's pin access and the global router with the stage's congestion iterations, but neither the
# resistance-aware pass (which needs the timing of the stage) nor the stage's repairs, and writes no
# database: the log's resource and usage tables, via count and wirelength are the result.
read_db $::env(GRT_TRIAL_DB)
set_thread_count $::env(GRT_TRIAL_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_TRIAL_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
pin_access
puts "GRT TRIAL: pin access [expr {[clock seconds] - $start}] s"
set start [clock seconds]
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(GRT_TRIAL_DIR)/congestion.rpt
puts "GRT TRIAL: global route [expr {[clock seconds] - $start}] s"
