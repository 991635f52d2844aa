source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco_route.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
# The ECO routes with the layer reserve that the global-route stage used,
# read from that stage's hook, whose other lines (the partition pin diodes)
# must not run twice. At the floorplan's reserve the incremental router
# stopped on GRT-0232, and the full global route that followed, and the
# one after the antenna repair, took the double-spacing rule off six clock
# nets (GRT-0273) and ran for over half an hour each (gated_main_1).
set file [open $::env(PROJECT_ROOT)/flow/eoc_top/global_route.tcl]
set reserve [lsearch -all -inline [split [read $file] \n] "set_global_routing_layer_adjustment *"]
close $file
if {![llength $reserve]} { error "no layer reserve in flow/eoc_top/global_route.tcl" }
foreach line $reserve {
    puts "Global-route stage's reserve: $line"
    eval $line
}

# The placement estimate goes in under the extracted parasitics. A net
# that repair then changes is estimated from its placement, where it would
# otherwise fall back to wire load models: the second ECO sized
# sg13g2_buf_1 repeaters for 400 to 600 um of wire that way, and the SRAM
# inputs missed their 0.6 ns slew limit after routing.
#
# Sign-off reads the slow corner with every capacitance 12% up and the fast
# corner 12% down. One nominal extraction for both corners left the flow at
# +0.034 ns of hold where sign-off read -0.005 ns (make_signoff_2), so each
# corner gets its own scaled copy, as in the hand-off SPEF.
proc extract_and_report {label} {
    extract_corners
    estimate_parasitics -placement
    read_corner_spefs
    puts "$label:"
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}


# EXTRACTED PARASITICS
extract_and_report "Before the ECO"

# STATE BEFORE THE ECO
set block [ord::get_db_block]
remove_fillers
set before [eco_state]

# The top opens no incremental global route ahead of its repairs: each
# round routes its changed nets globally before eco_route (GLOBAL ROUTE OF
# THE CHANGED NETS below).

# CLOCK REPORT AND TRIM
# The tree stage's arrivals on the extracted wires are reported, the
# partition pins and the own registers are trimmed into their windows at
# both corners (clock_trim.tcl), and the arrivals are reported again after
# each repair round.
source $::env(FLOW_LIB)/clock.tcl
source $::env(PROJECT_ROOT)/flow/eoc_top/clock_tree.tcl
source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/eoc_top/clock_trim.tcl
set ::clock_tree_built 1

proc report_clock_arrivals {} {
    puts [format "clk_core registers at %.3f ns, clk_cfg registers at %.3f ns, partition pins %s" \
        [register_arrival] [cfg_register_arrival] [join [lmap inst [sorted_insts eoc_partition] {
            format %.3f [block_pin_arrival "[$inst getName]/clk_core"]
        }]]]
}
report_clock_arrivals
trim_partition_pins
trim_own_registers
report_trimmed_clock

# PARTITION OUTPUTS
# repair_design leaves the nets that a partition pin drives alone, and the
# partition's drivers are sized for its 10 fF port load. Where the slew at
# such a pin comes over 0.8 ns, its loads move behind a buffer at the pin.
# The loads take their antenna diodes with them, and the new buffer gets a
# diode of its own beside its input. Without one, the stricter antenna deck
# read ratios up to 280 against 200 on Metal4 at seven such buffers
# (make_signoff_3's GDS). Kept on the partition's net instead, the loads'
# diodes held the net's far end and its slew at up to 1.41 ns
# (top_routed_7e).
# Sign-off's slow corner reads the wires 12% heavier, and one net at
# 0.99 ns here read 1.054 ns there.
set output_buffers 0
foreach inst [sorted_insts eoc_partition] {
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[get_property $pin slew_max] < 0.8} continue
        lassign [$iterm getAvgXY] found x y
        set name "partition_output_buffer_[incr output_buffers]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        $buffer setLocation $x [expr {$bottom - round(8.0 * [$block getDbUnitsPerMicron])}]
        $buffer setPlacementStatus PLACED
        set outer [odb::dbNet_create $block ${name}_net]
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            $load disconnect
            $load connect $outer
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] ${name}_diode]
        $diode setLocation $x [expr {$bottom - round(8.0 * [$block getDbUnitsPerMicron])}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend ::trim_changed_nets $net
    }
}
puts "Buffers at partition outputs: $output_buffers"

# CONFIGURATION INPUTS
# In shift mode the AXI4-Lite inputs count from the mean clk_core arrival,
# while the clk_cfg registers behind them hang below the gate. Flat timing
# through both levels read hold -0.10 ns there at the slow corner, where the
# partition views pass. Each such input gets a delay cell behind its port
# buffer. The inputs have 6.5 ns of the 14.4 ns clk_cfg period.
set delay_cells 0
foreach bterm [$block getBTerms] {
    if {![string match s_axil_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set port_loads [loads_of [$bterm getNet]]
    if {[llength $port_loads] != 1} continue
    set port_buffer [[lindex $port_loads 0] getInst]
    if {![is_buffer $port_buffer]} continue
    set net [[$port_buffer findITerm X] getNet]
    set loads [loads_of $net]
    if {![llength $loads]} continue
    lassign [$port_buffer getLocation] x y
    set name "config_delay_[incr delay_cells]"
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] $name]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $inner
    lappend ::trim_changed_nets $net
}
puts "Delay cells at configuration inputs: $delay_cells"

# The buffers change nets that carry extracted parasitics, behind the
# timer's back, and repair then stopped in OpenSTA's required-time search.
# The layout is therefore extracted again before any repair. The changed
# nets lose their wires first: left in place, a wire still ended on the pins
# that had moved to the new net, the extraction listed them under the old
# one, and about 100 nets a corner did not attach to the netlist (STA-1651,
# make_signoff_3), so that they were timed on the placement estimate while
# the rest read the extraction. Without their wires, the changed nets are
# estimated from placement, and said so, until the first round routes them;
# every later extraction covers every net. The stage fails on STA-1651.
set changed_nets [trim_destroy_wires]
puts "Changed nets without wires until routed: $changed_nets"
if {$changed_nets} { extract_and_report "With the new buffers" }

# ROW-BUFFER STRIP
# Opened again, so that hold buffers of the row inputs can stand next to
# the fixed port buffers.
set core_top [[$block getCoreArea] yMax]
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] yMax] == $core_top} { odb::dbBlockage_destroy $blockage }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}

# REPAIR ON THE EXTRACTED WIRES
# The routed wires of the changed nets are gone once repair has touched
# them, so their parasitics fall back to the estimate (EST-0027 is expected).
# The routed result is extracted again, and up to two more rounds repair
# what the new wires and the router's antenna diodes brought: in make_signoff_2 a
# scan net with three diodes came out at 1.098 ns against 1.0 ns.
#
# Setup is repaired where its slack is under 0.35 ns. A round's repair
# judges the nets it changes on their placement estimate, and the routed
# result came out 0.083 to 0.33 ns worse: repaired to +0.067, +0.052 and
# +0.054 ns, routed at -0.143, -0.031 and -0.278 ns (the last on the
# merger's entry_q paths) in the three rounds of gated_main_3's ECO, which
# therefore ended with setup missed. Those rounds repaired to 0.05 ns and only where
# setup was missed.
#
# Hold is repaired to 0.08 ns. Flat timing through both levels, on the
# hand-off SPEF, read the row bus 0.047 ns worse than sign-off read it on
# the partition's fast view (make_signoff_2, record top_routed_4).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set hold_margin 0.08
set setup_margin 0.35
set initial $before
for {set round 1} {1} {incr round} {
    repair_design_helper
    if {[sta::worst_slack_cmd max] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -verbose
    }
    repair_timing -hold -hold_margin $hold_margin -verbose

    # Repair buffers on the stream's nets over partition 3 can stand up to
    # 1 mm from a free row, as at global routing.
    eco_legalize $before -max_displacement {1500 1500}

    # GLOBAL ROUTE OF THE CHANGED NETS
    # The incremental router stopped on GRT-0232 at the top, where a full
    # global route of the same layout had no overflow, and it crashed when
    # allowed congestion (vector range check). eco_route then routed every
    # net in full, but the failed close left the incremental mode open, and
    # each antenna repair after the detailed route routed all 27,000 nets
    # globally again (GRT-0009), so that each of its detailed routes started
    # from about 50,000 violations and took over an hour (gated_main_3). The
    # top therefore runs the global router outside incremental mode here. It
    # routes only the nets that have no wire, those that the round created
    # or changed (678 in the first round of gated_main_3), and the others
    # keep the route stage's guides. An empty incremental mode is then
    # opened, which eco_route closes with nothing to route. Every wire is
    # routed again in detail anyway.
    global_route -verbose
    global_route -start_incremental

    # The database is written with its fill. The next round starts as the
    # first did, with the fill taken out ahead of the extraction: removing
    # cells under read parasitics stopped the next round's repair
    # (EST-0104).
    eco_route
    remove_fillers
    set before [eco_state]
    extract_and_report "After ECO round $round"
    report_clock_arrivals
    report_trimmed_clock
    set misses [eco_misses]
    if {![llength $misses] || $round == 3} break
    puts "ECO round $round left [join $misses {, }] misses"
}

set changed [eco_changed $initial]
puts "ECO changed $changed cells in $round rounds"

# The stage fails on any slew, capacitance, setup or hold miss left.
if {[llength $misses]} { error "[join $misses {, }] misses left after the ECO" }
