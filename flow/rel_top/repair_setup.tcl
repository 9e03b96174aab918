# With both corners in one session, tx_fclk takes the fast corner's latency against slow data, so repair leaves
# tx_record alone; flat timing and sign-off judge the window one corner at a time.
set_false_path -to [get_ports tx_record*]

# the test ports' nets span the strip and need the electrical repair in spite of their functional case
set ::constant_ports {scan_en 0 scan_mode 0}

# The scan ports' functional budgets leave the wire across the strip less time than it needs (scan_in[15] to
# partition 3 missed by 502 ps in run E2, with the clock's 627 ps latency counted against a crossing bound), and
# setup repair spent its passes on them. The flow leaves their setup alone; sign-off still times them.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
