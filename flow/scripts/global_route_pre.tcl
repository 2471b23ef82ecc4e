# Global routing: layer ranges, capacity, padding

# rule (a)
# The router keeps clock nets above the leaf level on M6 and M7. Leaf nets route like signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# capacity
# The lower layers keep a small margin for pin access. M6 and M7 get none, since a quarter of their tracks is already
# taken out by the chip's reserved tracks, and over the memories M6 is the only horizontal layer left. With 20% on M2
# to M5 the centre column still overflowed after 30 iterations; with 10% it came down to a few gcells (run 012).
set_global_routing_layer_adjustment M2-M5 0.10
set_global_routing_layer_adjustment M6-M7 0.0

# rule (b) for the legalization after repair
source $::env(YEE_ROOT)/flow/scripts/padding.tcl
