source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/clock_gates.tcl

# CLOCK GATES
if {[info exists ::split_gates]} { hang_clock_gates }

# SRAM CLOCK PINS
# One buffer above the leaves first, so that the SRAMs lead their registers
# a little. That helps their read paths and the 0.85 ns hold of their inputs.
hang_sram_clocks branch

# CONSTRAINTS WITH THE TREE
# Read again so that the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

gated_and_free_arrival

# INSERTION DELAY
source $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/latency.tcl

# SRAM LEAD
if {[sram_lead] > 0.3} {
    hang_sram_clocks leaf
    estimate_parasitics -placement
}
puts [format "SRAMs lead their registers by %.3f ns at most" [sram_lead]]
gated_and_free_arrival

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
