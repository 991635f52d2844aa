source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco_route.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
read_spef $spef
file delete $::env(DESIGN_NAME).totCap
puts "Before the ECO:"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# STATE BEFORE REPAIR
set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR ON THE EXTRACTED WIRES
# The routed wires of the changed nets are gone once repair has touched
# them, so their parasitics fall back to the estimate (EST-0027 is expected).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental

# SRAM INPUTS
# Sign-off's slow corner reads the wires with the maximum RC, about 11%
# over the flow's extraction. One SRAM data input at 0.593 ns here read
# 0.655 ns there against 0.595 ns. An SRAM input over 0.5 ns here gets a
# buffer of its own beside the macro.
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] < 0.5} continue
        lassign [$iterm getAvgXY] found x y
        set name "sram_input_buffer_[incr sram_buffers]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set inner [odb::dbNet_create $block ${name}_net]
        $iterm disconnect
        $iterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
}
puts "Buffers at SRAM inputs: $sram_buffers"
repair_design_helper

# repair_design also splits two nets of u_regs that sign-off passes at a
# fanout of 8, with sg13g2_buf_1 cells that cost 0.8 ns of setup on the
# cfg_address paths. Those fanout buffers are taken out again.
set fanout_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match fanout* [$inst getName]]} {
        lappend fanout_buffers [$inst getName]
    }
}
if {[llength $fanout_buffers]} {
    remove_buffers {*}$fanout_buffers
    puts "Removed fanout buffers: $fanout_buffers"
}
# The extractor's pick logic read +0.317 ns here and -0.022 ns at
# sign-off. Setup is repaired to 0.365 ns, which reaches the two pick_map
# endpoints under it and leaves the port paths (cfg_rdata at +0.367 ns)
# and with them the timing views alone.
repair_timing -setup -setup_margin 0.365 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

eco_legalize $before

# CHANGED CELLS
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend changed $name
}
set touched [dict create]
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
puts "ECO changed [llength $changed] cells on [dict size $touched] nets"
if {![llength $changed]} { error "repair_design changed nothing" }

eco_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
file delete $::env(DESIGN_NAME).totCap
puts "After the ECO:"
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The stage fails on any slew, setup or hold miss left.
if {[sta::max_slew_violation_count] > 0} { error "slew misses left after the ECO" }
if {[sta::worst_slack_cmd max] < 0} { error "setup missed after the ECO" }
if {[sta::worst_slack_cmd min] < 0} { error "hold missed after the ECO" }
