# The top's hook after global placement: the read registers move to their
# SRAM pins, then the scan chains are stitched as at both levels.
source $::env(PROJECT_ROOT)/flow/eoc_top/read_registers.tcl
source $::env(FLOW_LIB)/global_place.tcl
