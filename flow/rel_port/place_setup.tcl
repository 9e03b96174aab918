# The path table's 96 entries and their read muxes fill the west 60% of the core, and a timing-driven placement
# left 3,651 global-route overflows between x = 40 and 60 um on M2 and M4, the only horizontal layers here. The
# placer's routability mode spreads the cells where its route estimate is crowded.
lappend place_args -routability_driven
