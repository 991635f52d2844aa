source $::env(PROJECT_ROOT)/flow/lib/pins.tcl

set design $::env(DESIGN_NAME)
set input $::env(CHECK_ODB)
if {[file extension $input] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $input
} else {
    read_db $input
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

proc macros_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Centre of a pin and the die edge it lies on.
proc pin_place {name} {
    global die
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return [list none 0 0] }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} { return [list north $x $y] }
    if {[$box yMin] == [$die yMin]} { return [list south $x $y] }
    if {[$box xMin] == [$die xMin]} { return [list west $x $y] }
    if {[$box xMax] == [$die xMax]} { return [list east $x $y] }
    return [list inside $x $y]
}

# Pins of a bus on one edge, in order along it, and between two x values.
proc check_bus_order {names edge {from ""} {to ""}} {
    set last ""
    foreach name $names {
        lassign [pin_place $name] side x
        if {$side ne $edge} {
            fail "$name is on the $side edge, not $edge"
            continue
        }
        if {$from ne "" && ($x < $from || $x > $to)} { fail "$name lies outside [um $from] to [um $to] um" }
        if {$last ne "" && $x <= $last} { fail "$name is out of column order" }
        set last $x
    }
}

# FLOW SETTINGS
switch $design {
    eoc_partition { lassign {Metal5 TopMetal1} signal_layer supply_layer }
    eoc_top { lassign {TopMetal1 TopMetal2} signal_layer supply_layer }
    default { error "no floorplan targets for $design" }
}
if {$::env(MAX_ROUTING_LAYER) ne $signal_layer} {
    fail "signals route up to $::env(MAX_ROUTING_LAYER), not $signal_layer"
}
set tech [ord::get_db_tech]
set signal_level [[$tech findLayer $signal_layer] getRoutingLevel]
set supply_top ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {$supply_top eq "" || [$layer getRoutingLevel] > [$supply_top getRoutingLevel]} {
                set supply_top $layer
            }
        }
    }
}
if {$supply_top eq "" || [$supply_top getName] ne $supply_layer} {
    fail "the grid's top layer is [expr {$supply_top eq {} ? {none} : [$supply_top getName]}], not $supply_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne $supply_layer} {
                    fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName]"
                }
            } elseif {$level > $signal_level} {
                fail "signal pin [$bterm getName] is above $signal_layer"
            }
        }
    }
}

# SCAN
foreach name {scan_enable scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
    if {[$block findBTerm $name] eq "NULL"} { fail "scan port $name is missing" }
}
if {$design eq "eoc_top" && [$block findBTerm scan_mode] eq "NULL"} { fail "scan port scan_mode is missing" }
# Only the reset synchronizers and the clk_cfg toggle register of the top
# stay plain flops, by name. The partition keeps none.
set kept_names {*_reset_sync/* u_clock_reset/toggle_q*}
set plain_flops {}
set kept_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr scan_flops }
    if {[string match sg13g2_df* $master]} {
        set kept 0
        foreach pattern $kept_names {
            if {[string match $pattern [$inst getName]]} { set kept 1 }
        }
        if {$kept} {
            incr kept_flops
        } else {
            lappend plain_flops [$inst getName]
        }
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops are not scan flops: [lrange [lsort $plain_flops] 0 4]"
}
if {!$scan_flops} { fail "no scan flops" }
set expected_kept [expr {$design eq "eoc_top" ? 5 : 0}]
if {$kept_flops != $expected_kept} {
    fail "$kept_flops flops kept out of scan, not the $expected_kept of the synchronizers and the toggle register"
}

# PARTITION FLOORPLAN
if {$design eq "eoc_partition"} {
    # Utilization at placement. The final 52% includes the clock tree and
    # repair, which add up to 18% to the cells, so placement may read from
    # 44% up.
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![$master isFiller] && ![string match sg13g2_decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
    puts [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
    if {$utilization < 0.44 || $utilization > 0.58} {
        fail [format "utilization %.1f%% is outside 44%% to 58%%" [expr {100 * $utilization}]]
    }

    # Pins: row bus north in column order, the rest south.
    set row_pins [row_bus_order row_]
    check_bus_order [lsort -dictionary [ports_matching row_data*]] north
    foreach name $row_pins {
        lassign [pin_place $name] side
        if {$side ne "north"} { fail "$name is on the $side edge, not north" }
    }
    foreach name [ports_matching *] {
        if {$name in $row_pins} continue
        lassign [pin_place $name] side
        if {$side ne "south"} { fail "$name is on the $side edge, not south" }
    }

    # SRAMs: two rows of two, upper R0 and lower MX, pins facing one channel.
    set srams [macros_of RM_IHPSG13_1P_*]
    if {[llength $srams] != 4} { fail "[llength $srams] SRAMs, not 4" }
    set upper {}
    set lower {}
    foreach inst $srams {
        switch [$inst getOrient] {
            R0 { lappend upper $inst }
            MX { lappend lower $inst }
            default { fail "[$inst getName] is placed [$inst getOrient], not R0 or MX" }
        }
    }
    if {[llength $upper] != 2 || [llength $lower] != 2} { fail "SRAM rows are not two R0 over two MX" }
    foreach top $upper {
        foreach bottom $lower {
            if {[[$top getBBox] yMin] <= [[$bottom getBBox] yMax]} {
                fail "[$top getName] (R0) is not above [$bottom getName] (MX)"
            }
        }
    }
    if {[[$block getDieArea] dy] / 2 < [[[lindex $srams 0] getBBox] yMax]} { fail "SRAMs are not in the south half" }

    # Keep-outs: no cell within 40 um of an SRAM edge without pins.
    set keep [expr {round(40.0 * $dbu)}]
    foreach inst $srams {
        set box [$inst getBBox]
        set zones [list \
            [list [expr {[$box xMin] - $keep}] [$box yMin] [$box xMin] [$box yMax]] \
            [list [$box xMax] [$box yMin] [expr {[$box xMax] + $keep}] [$box yMax]]]
        if {[$inst getOrient] eq "R0"} {
            lappend zones [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keep}]]
        } else {
            lappend zones [list [$box xMin] [expr {[$box yMin] - $keep}] [$box xMax] [$box yMin]]
        }
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
            set cell_box [$cell getBBox]
            foreach zone $zones {
                lassign $zone x0 y0 x1 y1
                if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
                    fail "[$cell getName] lies in the keep-out of [$inst getName]"
                    break
                }
            }
        }
    }
}

# TOP FLOORPLAN
if {$design eq "eoc_top"} {
    set partitions [macros_of eoc_partition]
    if {[llength $partitions] != 4} { fail "[llength $partitions] partitions, not 4" }
    set last ""
    foreach inst $partitions index {0 1 2 3} {
        set box [$inst getBBox]
        if {[$inst getName] ne "u_partition$index"} { fail "partition $index is [$inst getName]" }
        if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is placed [$inst getOrient], not R0" }
        # Only the row-buffer strip, six rows, lies between a partition and the north edge.
        set strip [um [expr {[$core yMax] - [$box yMax]}]]
        if {$strip < 7.5 || $strip > 30.0} { fail "[$inst getName] stands $strip um from the north edge of the core" }
        if {$last ne ""} {
            set gap [um [expr {[$box xMin] - [$last xMax]}]]
            if {$gap < 10.0 || $gap > 50.0} { fail "[$inst getName] stands $gap um from its west neighbour" }
        }
        set last $box
        set span($index) [list [$box xMin] [$box xMax]]
        check_bus_order [lsort -dictionary [ports_matching row${index}_data*]] north {*}$span($index)
        foreach name [row_bus_order row${index}_] {
            lassign [pin_place $name] side x
            if {$side ne "north" || $x < [lindex $span($index) 0] || $x > [lindex $span($index) 1]} {
                fail "$name is not on the north edge above [$inst getName]"
            }
        }
    }
    foreach inst [macros_of RM_IHPSG13_2P_*] index {2 3} {
        set box [$inst getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$inst getOrient] ne "MX"} { fail "[$inst getName] is placed [$inst getOrient], not MX" }
        if {![info exists span($index)] || $middle < [lindex $span($index) 0] || $middle > [lindex $span($index) 1]} {
            fail "[$inst getName] is not under partition $index"
        }
    }
    foreach name [ports_matching m_axis_*] {
        lassign [pin_place $name] side x
        if {$side ne "north" || ([info exists span(3)] && $x < [lindex $span(3) 1])} {
            fail "$name is not at the east end of the north edge"
        }
    }
    foreach name [ports_matching *] {
        if {[string match row* $name] || [string match m_axis_* $name]} continue
        lassign [pin_place $name] side
        if {$side ne "west"} { fail "$name is on the $side edge, not west" }
    }
}

if {[llength $failures]} {
    puts "FAIL: $design floorplan, [llength $failures] problems"
    foreach message [lrange $failures 0 49] { puts "  $message" }
    exit 1
}
puts "PASS: $design floorplan, pins, macros, keep-outs, scan ports and layers"
