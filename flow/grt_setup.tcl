# ROUTING RESOURCES
# Set here rather than in FASTROUTE_TCL, which routability-driven placement also reads and would inflate
# the cells by. M2 and M3 lose most to pin access on the dense rows, and M5 to M7 already lose their
# supply straps, which the router sees as obstructions.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
