# Global routing layers and capacity
# Metal2 and Metal3 carry the pin escapes and most short nets, so they keep
# more spare room than the layers above, which speeds up detailed routing.
# The macros block Metal1 to Metal4, so north-south wiring has only the bands
# beside the payload column, and a larger reserve on Metal2 overflowed there.
# On the 52% outline the middle payload channel stayed one horizontal track
# short per gcell (capacity 24 to 25, usage one more) after 30 rounds, with a
# Metal3 reserve of 0.3 and again of 0.2, and the router then began to drop the
# clock nets' spacing rule. The two horizontal layers give up a little more.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05
