# H-tree wires on M6 and M7

# Clock nets above the registers keep to the two layers that pass over the slices, where the H-tree runs.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
