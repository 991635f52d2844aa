# Only new and resized cells may move. The rest is locked for the
# legalizer and set back to PLACED afterwards. Further arguments go to the
# legalizer.
proc eco_legalize {before args} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement {*}$args
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Routing again from the guides, antennas, fill and supplies, and the
# database written as 6_1_fill.odb.
proc eco_route {} {
    # Every signal wire is taken out and routed again from the guides. The
    # router cannot read back its own off-grid pin access at the ports and the
    # SRAM pins (DRT-1010, non-orthogonal wire), and with the old wires left in
    # place it started from over 100,000 violations.
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    # The incremental router reroutes only the changed nets round the
    # others. At the top, with the stream column full, it stopped on
    # GRT-0232 where a full global route of the same layout had no
    # overflow, so that is run instead. Every wire is routed again anyway.
    if {[catch {global_route -end_incremental} message]} {
        puts "Incremental global routing stopped ($message), every net is routed again"
        global_route -verbose
    }

    # DETAILED ROUTING AND ANTENNAS
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    set rounds 0
    while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    if {[check_antennas]} { error "antenna violations left after $rounds rounds" }
    if {![design_is_routed]} { error "design has unrouted nets after the ECO" }

    # FILL AND SUPPLIES
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose

    # RESULT
    # The database is written ahead of the extraction, which drops the
    # router's min-area patches.
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# Extraction at sign-off's corners. The flow's rules are nominal only, and
# sign-off reads the slow corner with every capacitance 12% up and the fast
# corner 12% down, as the hand-off SPEF does. Each corner gets its own
# scaled copy. adjust_rc scales by the ratio to the factor last set, and
# that factor outlives a new extraction, so it goes back to 1.0 after the
# copies: without that, every later extraction of a session came out at
# 1.27 times the nominal capacitance for the slow corner and at 1.0 for the
# fast one (top_routed_7f).
proc extract_corners {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    file delete $::env(DESIGN_NAME).totCap
    foreach {corner factor} {slow 1.12 fast 0.88} {
        adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
        write_spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    }
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
}

proc read_corner_spefs {} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    }
}

# Each cell's master and location, to tell the cells that an ECO changed.
proc eco_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

# The number of cells whose master or location differs from a state.
proc eco_changed {initial} {
    set changed 0
    dict for {name state} [eco_state] {
        if {[dict exists $initial $name] && [dict get $initial $name] eq $state} continue
        incr changed
    }
    return $changed
}

# The misses that stop an ECO round: slew, capacitance, setup and hold.
# Fanout is left out: the router's antenna diodes raise it on some nets,
# and sign-off does not count them. Capacitance counts since the top's read
# registers stand at the SRAM pins (read_registers.tcl): before that, the
# B_DOUT nets ran up to 1.2 mm and read 64.36 fF at sign-off against the
# pins' 64 fF, where the top's extraction had read them inside
# (make_signoff_5).
proc eco_misses {} {
    set misses {}
    if {[sta::max_slew_violation_count] > 0} { lappend misses slew }
    if {[sta::max_capacitance_violation_count] > 0} { lappend misses capacitance }
    if {[sta::worst_slack_cmd max] < 0} { lappend misses setup }
    if {[sta::worst_slack_cmd min] < 0} { lappend misses hold }
    return $misses
}
