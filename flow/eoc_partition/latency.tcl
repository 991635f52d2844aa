# The flops sit 1.4 ns behind the clock pin. A shorter tree is padded at its
# root.
set root [[[ord::get_db_block] findBTerm clk_core] getNet]
sta::worst_slack_cmd max
pad_latency $root [loads_of $root] register_arrival [expr {[slow_arrival clk_core] + 1.4}]
