# Global routing layers and adjustments

# Derate M6 less than the other layers, because over the partitions it runs
# only in their bands, where no cell pins or vias below take its tracks
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Clock nets from M4 up, as the platform's own script sets them; the tree's
# repair estimates its wires on M5. Left to all layers (run record top_cts_4),
# hold at global route fell from -10.8 ps after the tree to -177 ps, with
# -109 ns of TNS on 2,857 endpoints, the worst on lane input registers.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
