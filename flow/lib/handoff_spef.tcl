source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set design $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)

# NETLIST
# The flow's netlist leaves out the antenna diodes, whose pins the SPEF
# loads, so the hand-off netlist is written again with them. Fill, taps and
# other physical-only cells stay out.
set removed {}
foreach name [find_physical_only_masters] {
    if {[[[ord::get_db] findMaster $name] getType] ne "CORE_ANTENNACELL"} { lappend removed $name }
}
write_verilog -remove_cells $removed $out/$design.v

# NOMINAL
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
file delete $design.totCap
write_spef $out/${design}_typ.spef

# MAXIMUM AND MINIMUM RC
# The flow's rules are nominal only. As in sign-off, the slow corner takes
# every capacitance 12% up and the fast corner 12% down, while resistance
# stays nominal. Each adjust_rc scales the extracted values, not the last
# adjusted ones.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/${design}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $out/${design}_fast.spef
