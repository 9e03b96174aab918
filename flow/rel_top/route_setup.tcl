# M6 and M7 carry the crossbars over the partitions and the SRAMs with few vias and no pins, so they keep
# less in reserve
set_global_routing_layer_adjustment M6-M7 0.15

# The route may end with overflow so that its congestion report can be read; detailed routing starts only from a
# route without it.
set allow_congestion 1

# Three rounds of setup repair on the route: in T33 the first stopped at -46.5 ps with 1,001 endpoints left, and a
# second round on the same route reached -16.9 ps; in T34 the second round still gained 27 ps (-47.4 to -20.4 ps),
# and the detailed route then lost 20 ps against the route's estimate.
set setup_repair_rounds 3
