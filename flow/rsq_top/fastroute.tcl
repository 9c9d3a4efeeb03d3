# Global routing layers and capacity

# Signals route on M2 to M7 and clocks on M4 to M7. The partitions' abstract
# blocks M1 to M6 over their whole outline, so over a partition only M7 is
# free, as the floorplan allows.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve part of every layer for the detailed router in the spine, where
# the eight head buses meet the merge and the output queue.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.15
