# Chip global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve less capacity than in the partition
# The chip's signals pass only through the channels and bands, where the partition's reserve left no
# detour: with 0.65 and 0.5 on Metal2 and Metal3 the first chip route kept 1,346 overflows in the north band
# and around the partitions at 8% overall use. With 0.3, 0.2 and 0.1 the clock trees' double-width rule still
# left 69 in the north band and the west strip, and with these none.
set_global_routing_layer_adjustment Metal2 0.15
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
