# CLOCK GATES
split_clock_gates
