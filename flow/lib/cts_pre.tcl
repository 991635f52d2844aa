source $::env(FLOW_LIB)/clock.tcl
source $::env(FLOW_LIB)/clock_gates.tcl

# SRAM CLOCK PINS
detach_sram_clocks

# LEVEL'S OWN STEPS
set level_hook $::env(PROJECT_ROOT)/flow/$::env(DESIGN_NAME)/cts_pre.tcl
if {[file exists $level_hook]} { source $level_hook }
