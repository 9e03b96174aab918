# The ECO's 62 hold buffers left a scan flop's SE pin without access beside the old wiring (DRT-1231,
# u_record_builder.late_psn[11]), so the partition's detailed routing also starts again from the guides.
set eco_route_all 1
