# M6 and M7 carry the crossbars over the partitions and the SRAMs with few vias and no pins, so they keep
# less in reserve
set_global_routing_layer_adjustment M6-M7 0.15

# The middle of the strip stays within about 2,000 gcell overflows after placement (run T24), so the route
# finishes and detailed routing meets what is left.
set allow_congestion 1

# Repair on global-route parasitics took over 40 minutes a round here (1,662 endpoints, run G1), so the top
# goes from the first route to detailed routing and repairs on the extracted database in the ECO stage.
set repair_after_route 0
