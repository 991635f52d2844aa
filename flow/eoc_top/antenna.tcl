# PARTITION PIN ANTENNAS
# The partition's abstract has no antenna values, so the router does not see
# the gates behind its inputs or count a partition output as a driver. A
# diode goes beside each south-edge input pin of a partition and beside each
# gate that a partition drives. The row bus pins on the north edge are left
# alone: their wire from the port buffer in the strip is about 10 um long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(5.0 * $dbu)}]

proc add_diode {kind net x y} {
    set diode [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [odb::dbInst_create [ord::get_db_block] $diode "${kind}_antenna_[incr ::antenna_count($kind)]"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set ::antenna_count(partition) 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "eoc_partition"} continue
    set bottom [[$partition getBBox] yMin]
    set middle [expr {([[$partition getBBox] yMin] + [[$partition getBBox] yMax]) / 2}]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            if {$y > $middle} continue
            add_diode partition $net $x [expr {$bottom - $offset}]
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
            lassign [[$load getInst] getLocation] x y
            add_diode partition $net $x $y
        }
    }
}
puts "Diodes at partition pins: $::antenna_count(partition)"

# SRAM INPUT ANTENNAS
# An SRAM input's own Metal2 and Metal3 inside the macro take about a third
# of the cumulative ratio before the top's wire adds to it, and the router's
# check counts the driver's diffusion, which the stricter deck of the
# antenna check does not. In make_signoff_5 that deck read B_ADDR[2] of
# u_sram_word0 at 251.5 against 200, its Metal5 run alone at 176. A diode
# goes beside each SRAM input that the top's logic drives; the tie cells'
# nets and the clock pins are left alone.
set ::antenna_count(sram) 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        lassign [$iterm getAvgXY] found x y
        add_diode sram $net $x [expr {[[$sram getBBox] yMax] + $offset}]
    }
}
puts "Diodes at SRAM inputs: $::antenna_count(sram)"

global_connect
detailed_placement
check_placement

# LEGALIZATION REACH
# Repair at global routing buffers the stream's long nets along their route,
# part of which runs over partition 3, up to 1 mm from a free row. The
# legalizer's default reach (500 sites, 100 rows) stopped there (DPL-0036),
# so the later legalizations of this stage may move a cell up to 1.5 mm.
if {[info commands ::stock_detailed_placement] eq ""} {
    rename ::detailed_placement ::stock_detailed_placement
    proc ::detailed_placement {args} {
        uplevel 1 [list ::stock_detailed_placement -max_displacement {1500 1500} {*}$args]
    }
}
