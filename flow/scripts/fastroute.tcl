# Global routing layers and capacity
# Metal2 and Metal3 carry the pin escapes and most short nets, so they keep
# more spare room than the layers above, which speeds up detailed routing.
# The macros block Metal1 to Metal4, so north-south wiring has only the bands
# beside the payload column, and a larger reserve on Metal2 overflowed there.
# On the 52% outline the west mouths of the payload channels stayed one
# horizontal track short per gcell (capacity 24, usage 25) after 25 rounds,
# so Metal3 keeps a fifth in reserve rather than 30%.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
