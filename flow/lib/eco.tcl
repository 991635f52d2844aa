source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco_route.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# EXTRACTED PARASITICS
# At sign-off's corners (extract_corners). On one nominal extraction for
# both corners this stage read the extractor's pick at +0.345 ns where
# sign-off read -0.014 ns, and passed a slew that sign-off read at
# 1.003 ns against 1.0 ns (gated_partition_3). Unlike the top's ECO, no
# placement estimate goes under the extraction: with it, the first cell
# that this stage adds stopped repair_design (EST-0104).
proc extract_and_report {label} {
    extract_corners
    read_corner_spefs
    puts "$label:"
    report_check_types -max_slew -max_capacitance -violators
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# STATE BEFORE REPAIR
# The fill goes and incremental routing opens ahead of the extraction, as
# in each later round.
set block [ord::get_db_block]
remove_fillers
set before [eco_state]
set initial $before

# REPAIR ON THE EXTRACTED WIRES
# The routed wires of the changed nets are gone once repair has touched
# them, so their parasitics fall back to wire load models (EST-0027 is
# expected) until the round's routes are extracted.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
extract_and_report "Before the ECO"

# SRAM INPUTS
# One SRAM data input at 0.593 ns on the flow's nominal extraction read
# 0.655 ns at sign-off against 0.595 ns. An SRAM input over 0.5 ns here
# gets a buffer of its own beside the macro.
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

# ROUNDS
# Each round repairs slew and capacitance, setup to 0.05 ns where the
# slack is under that, and hold, legalizes the new and resized cells,
# routes every signal wire again and extracts the result. One round on
# these parasitics left setup at -0.305 ns and 111 slew pins after its
# reroute (gated_partition_3c); a further round runs while misses remain,
# up to three, as at the top.
for {set round 1} {1} {incr round} {
    repair_design_helper

    # repair_design also splits two nets of u_regs that sign-off passes at
    # a fanout of 8, with sg13g2_buf_1 cells that cost 0.8 ns of setup on
    # the cfg_address paths. Those fanout buffers are taken out again.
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
    if {[sta::worst_slack_cmd max] < 0.05} { repair_timing -setup -setup_margin 0.05 -verbose }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

    eco_legalize $before
    eco_route
    remove_fillers
    set before [eco_state]
    global_route -start_incremental
    extract_and_report "After ECO round $round"
    set misses [eco_misses]
    if {![llength $misses] || $round == 3} break
    puts "ECO round $round left [join $misses {, }] misses"
}

set changed [eco_changed $initial]
puts "ECO changed $changed cells in $round rounds"
if {!$changed} { error "the ECO changed nothing" }

# The stage fails on any slew, capacitance, setup or hold miss left.
if {[llength $misses]} { error "[join $misses {, }] misses left after the ECO" }
