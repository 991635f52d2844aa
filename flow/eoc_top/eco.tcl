source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/eco_route.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# The placement estimate goes in under the extracted parasitics. A net
# that repair then changes is estimated from its placement, where it would
# otherwise fall back to wire load models: the second ECO sized
# sg13g2_buf_1 repeaters for 400 to 600 um of wire that way, and the SRAM
# inputs missed their 0.6 ns slew limit after routing.
proc extract_and_report {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/5_4_eco.spef
    estimate_parasitics -placement
    read_spef $::env(RESULTS_DIR)/5_4_eco.spef
    file delete $::env(DESIGN_NAME).totCap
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
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Every change from here on is routed again by the incremental global
# router.
global_route -start_incremental

# CLOCK REPORT
# The tree is left as the tree stage built it. Its arrivals on the
# extracted wires are reported before and after the repair.
source $::env(FLOW_LIB)/clock.tcl
source $::env(PROJECT_ROOT)/flow/eoc_top/clock_tree.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc report_clock_arrivals {} {
    puts [format "clk_core registers at %.3f ns, clk_cfg registers at %.3f ns, partition pins %s" \
        [register_arrival] [cfg_register_arrival] [join [lmap inst [sorted_insts eoc_partition] {
            format %.3f [block_pin_arrival "[$inst getName]/clk_core"]
        }]]]
}
report_clock_arrivals

# PARTITION OUTPUTS
# repair_design leaves the nets that a partition pin drives alone, and the
# partition's drivers are sized for its 10 fF port load. Where the slew at
# such a pin comes over 0.8 ns, its loads move behind a buffer at the pin.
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
}
puts "Delay cells at configuration inputs: $delay_cells"

# The buffers change nets that carry extracted parasitics, behind the
# timer's back, and repair then stopped in OpenSTA's required-time search.
# The layout is therefore extracted again before any repair.
if {$output_buffers || $delay_cells} { extract_and_report "With the new buffers" }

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
# Setup was met before the ECO and is left to the hold repair's own
# checks.
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design_helper
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair buffers on the stream's nets over partition 3 can stand up to 1 mm
# from a free row, as at global routing.
eco_legalize $before -max_displacement {1500 1500}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
}
puts "ECO changed $changed cells"

eco_route
extract_and_report "After the ECO"
report_clock_arrivals

# The stage fails on any slew, setup or hold miss left.
if {[sta::max_slew_violation_count] > 0} { error "slew misses left after the ECO" }
if {[sta::worst_slack_cmd max] < 0} { error "setup missed after the ECO" }
if {[sta::worst_slack_cmd min] < 0} { error "hold missed after the ECO" }
