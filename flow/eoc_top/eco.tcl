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
# router, clock buffers included.
global_route -start_incremental

# CLOCK BALANCE
# The tree stage left the own registers and the clk_cfg registers a little
# early on purpose. With the routed wires they are brought up to the
# partitions' flops and the clk_core registers, by plain buffers at the root
# of each branch. Each buffer adds about 0.11 ns at the slow corner.
source $::env(FLOW_LIB)/clock.tcl
source $::env(PROJECT_ROOT)/flow/eoc_top/clock_tree.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc add_clock_pads {net loads count} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
        set loads [list [insert_clock_pad $net $loads "clock_eco_pad_[incr ::clock_eco_pad_count]" $x $y]]
    }
}

proc pads_for {early} {
    return [expr {max(0, int(round($early / 0.11)))}]
}

set target [expr {[partition_pin_arrival] + [partition_insertion]}]
set count [pads_for [expr {$target - [register_arrival]}]]
puts [format "partition flops at %.3f ns, own registers at %.3f ns: %d buffers" $target [register_arrival] $count]
if {$count} {
    lassign [register_branch [[[ord::get_db_block] findBTerm clk_core] getNet]] branch loads
    add_clock_pads $branch $loads $count
}
set registers [register_arrival]
set gate_net [[[[ord::get_db_block] findInst [cfg_gate]] findITerm GCLK] getNet]
set count [pads_for [expr {$registers - [cfg_register_arrival]}]]
puts [format "clk_core registers at %.3f ns, clk_cfg registers at %.3f ns: %d buffers" $registers [cfg_register_arrival] $count]
add_clock_pads $gate_net [loads_of $gate_net] $count
# DISTANT CLOCK LEAVES
# The tree builder left a few leaf buffers far from their sinks. One in the
# gap west of partition 3 drove a single flop of the stream column 1.1 mm
# away, with 393 ps at its clock pin at the typical corner against 150 ps.
# Moved to the flop, the buffer took 504 ps at its own input instead. Such
# a leaf net now gets the trunk's repeaters, at most 600 um apart, from its
# buffer to the centre of its sinks. The net of the clk_cfg gate is left
# out: the clk_cfg registers are balanced by then, and a chain there cost
# 0.055 ns of hold after routing.
set chained 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
    if {[net_kind $net] ne "leaf"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} continue
    set loads [loads_of $net]
    lassign [$driver getLocation] driver_x driver_y
    set xs {}
    set ys {}
    set farthest 0
    set gated 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        set farthest [expr {max($farthest, abs($x - $driver_x) + abs($y - $driver_y))}]
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} { set gated 1 }
    }
    if {$farthest < 400 * [$block getDbUnitsPerMicron] || $gated} continue
    foreach iterm $loads { $iterm disconnect }
    set end [trunk_chain $net $driver_x $driver_y [expr {round([mean_of $xs])}] [expr {round([mean_of $ys])}] \
        "clock_leaf_repeater[incr chained]"]
    foreach iterm $loads { $iterm connect $end }
}
puts "Clock leaf nets given repeaters: $chained"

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

# The pads and buffers change nets that carry extracted parasitics, behind
# the timer's back, and repair then stopped in OpenSTA's required-time
# search. The layout is therefore extracted again before any repair.
if {[info exists ::clock_eco_pad_count] || $chained || $output_buffers || $delay_cells} { extract_and_report "With the clock buffers" }
puts [format "clk_core registers at %.3f ns, clk_cfg registers at %.3f ns, partition pins %s" \
    [register_arrival] [cfg_register_arrival] [join [lmap inst [sorted_insts eoc_partition] {
        format %.3f [block_pin_arrival "[$inst getName]/clk_core"]
    }]]]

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

# The stage fails on any slew, setup or hold miss left.
if {[sta::max_slew_violation_count] > 0} { error "slew misses left after the ECO" }
if {[sta::worst_slack_cmd max] < 0} { error "setup missed after the ECO" }
if {[sta::worst_slack_cmd min] < 0} { error "hold missed after the ECO" }
