# The tree stage balances the top's clock on placement estimates. Global
# routing then detours some of its nets: in make_signoff_2 the band's first
# east arm ran 1.3 mm for 0.56 mm, and the east half of the band came out
# later at every level. The branches are evened out here on the global
# routes.
source $::env(FLOW_LIB)/clock.tcl
source $::env(PROJECT_ROOT)/flow/eoc_top/clock_tree.tcl
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc arrival_at {pin_name corner} {
    set pin [sta::find_pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk_core $corner] * 1e9}]
}

# Register clock pins below a buffer, through buffers and clock gates.
proc sinks_below {inst} {
    set sinks {}
    set nets [list [[$inst findITerm X] getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads_of [lindex $nets $index]] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            if {[is_buffer $load]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm GCLK] getNet]
            } else {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc arrival_below {inst {corner slow}} {
    sta::worst_slack_cmd max
    return [mean_of [lmap pin [sinks_below $inst] { arrival_at $pin $corner }]]
}

proc register_spread {corner} {
    sta::worst_slack_cmd max
    set values [lmap pin [sinks_below $::register_root] { arrival_at $pin $corner }]
    return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc cfg_arrival_at {corner} {
    set gate [cfg_gate]
    set below [mean_clock_arrival clk_cfg $corner]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $gate/GCLK] vertices] 0] rise]
    set below [expr {$below - [dict get $times clk_cfg $corner] * 1e9}]
    sta::redirect_string_begin
    report_dcalc -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -scene $corner -max -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {CLK \^ -> GCLK \^.*?\nDelay = (\d+\.\d+)\n} $text -> delay]} {
        error "no rising delay of $gate in\n$text"
    }
    return [expr {[arrival_at $gate/CLK $corner] + $delay + $below}]
}

# Pads as in the tree stage, measured on the global routes: buffers ahead of
# the loads until within half a buffer of the target, and the last one
# taken out again if the target is nearer without it.
proc pad_on_routes {net loads measure target} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    set now [{*}$measure]
    set count 0
    while {$target - $now > 0.06} {
        if {$count == 10} { error "clock latency stuck at $now ns against $target ns" }
        set loads [list [insert_clock_pad $net $loads "clock_pad_[incr ::clock_pad_count]" $x $y]]
        estimate_parasitics -global_routing
        set before $now
        set now [{*}$measure]
        incr count
    }
    if {!$count} return
    set pad [[ord::get_db_block] findInst clock_pad_$::clock_pad_count]
    if {abs($before - $target) > abs($now - $target)} return
    remove_clock_pad $pad
    estimate_parasitics -global_routing
}

proc report_tree {label} {
    estimate_parasitics -global_routing
    set line "$label:"
    foreach corner {slow fast} {
        lassign [register_spread $corner] early late
        append line [format " %s registers %.3f to %.3f ns (spread %.3f), clk_cfg %.3f ns;" \
            $corner $early $late [expr {$late - $early}] [cfg_arrival_at $corner]]
    }
    puts "$line pins [join [lmap inst [sorted_insts eoc_partition] {
        format %.3f [block_pin_arrival "[$inst getName]/clk_core"] }]]"
}

# The platform gives Metal5 half the capacitance of Metal4, while the
# extracted clock wires on Metal5 carried 0.14 to 0.23 fF/um
# (make_signoff_2). Metal5 and TopMetal1 take Metal4's values here, as the
# tree stage's estimate does for every clock wire.
foreach layer {Metal5 TopMetal1} {
    set_layer_rc -layer $layer -resistance 6.31424E-04 -capacitance 1.66454E-04
}

set block [ord::get_db_block]
set ::clock_pad_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clock_pad_(\d+)$} [$inst getName] -> number]} {
        set ::clock_pad_count [expr {max($::clock_pad_count, $number)}]
    }
}
set ::register_root [$block findInst clock_register_root]
if {$::register_root eq "NULL"} { error "no clock_register_root" }
report_tree "Clock on the global routes"
global_route -start_incremental

# BRANCHES OF THE REGISTER TREE
# From the register root down to the taps of the band's and the column's
# H trees, the earlier branch at each fork gets buffers ahead of it until
# it is within half a buffer of the latest. The cluster levels under each
# tap are left as built.
set nodes [list $::register_root]
for {set index 0} {$index < [llength $nodes]} {incr index} {
    set net [[[lindex $nodes $index] findITerm X] getNet]
    set branches {}
    foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        if {[is_buffer $load] && ![string match clock_leaf_* [$load getName]]} { lappend branches $iterm }
    }
    foreach iterm $branches { lappend nodes [$iterm getInst] }
    if {[llength $branches] < 2} continue
    set arrivals [lmap iterm $branches { arrival_below [$iterm getInst] }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach iterm $branches arrival $arrivals {
        if {$latest - $arrival <= 0.06} continue
        set branch [$iterm getInst]
        pad_on_routes $net [list $iterm] [list arrival_below $branch] $latest
        puts [format "%-24s %.3f ns, now %.3f ns against %.3f ns" [$branch getName] $arrival \
            [arrival_below $branch] $latest]
    }
}

# LEGALIZATION AND ROUTES
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
report_tree "Clock balanced on the global routes"
write_guides $::env(RESULTS_DIR)/route.guide
