# The ECO's 62 hold buffers left a scan flop's SE pin without access beside the old wiring (DRT-1231,
# u_record_builder.late_psn[11]), so the partition's detailed routing also starts again from the guides.
set eco_route_all 1

# The ECO reads the constraints before the parasitics, so the port budgets count from the mean clock arrival on the
# tree's estimate, which at SS lay 8.3 ps later than on the extraction that sign-off reads first (run E10): the
# outputs req_conn[0] and req_conn[1] read +4.8 ps here and -3.5 ps in sign-off. Setup is repaired with a margin.
set eco_setup_margin 10
