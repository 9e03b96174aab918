# M6 and M7 carry the crossbars over the partitions and the SRAMs with few vias and no pins, so they keep
# less in reserve
set_global_routing_layer_adjustment M6-M7 0.15

# The middle of the strip stays within about 2,000 gcell overflows after placement (run T24), so the route
# finishes and detailed routing meets what is left.
set allow_congestion 1
