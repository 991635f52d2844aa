# SRAM CLOCK PINS
# The tree builder puts SRAMs on its macro tree, away from the registers they
# exchange data with. Their clock pins are taken off before the tree is built
# and hung on the register tree afterwards.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [sorted_insts RM_IHPSG13_*] {
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
        }
    }
    return $pins
}

proc sorted_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc detach_sram_clocks {} {
    set ::detached_sram_clocks {}
    foreach iterm [sram_clock_pins] {
        lappend ::detached_sram_clocks [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        $iterm disconnect
    }
    puts "Detached [expr {[llength $::detached_sram_clocks] / 2}] SRAM clock pins"
}

# CLOCK NETS
# Nets of the tree below the clock port, through buffers only, so that the
# gated clk_cfg branch is left out.
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc tree_nets {} {
    set root [[[ord::get_db_block] findBTerm clk_core] getNet]
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                if {$out ne "NULL"} { lappend nets $out }
            }
        }
    }
    return $nets
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Leaf nets drive registers only. Branch nets drive only buffers of leaf nets,
# so a pin on one of them leads the registers by a buffer delay.
proc net_kind {net} {
    set buffers 0
    set registers 0
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { return other }
        if {[is_buffer $inst]} {
            if {[net_kind_leaf [[$inst findITerm X] getNet]]} { incr buffers } else { return other }
        } else {
            incr registers
        }
    }
    if {$buffers && !$registers} { return branch }
    if {$registers && !$buffers} { return leaf }
    return other
}

proc net_kind_leaf {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_buffer $inst]} { return 0 }
    }
    return 1
}

# Each pin goes to the nearest tree net of the kind asked for that still has
# room under the fanout limit of 8.
proc hang_sram_clocks {kind} {
    set block [ord::get_db_block]
    set candidates {}
    foreach net [tree_nets] {
        if {[net_kind $net] eq $kind} { lappend candidates $net }
    }
    if {![llength $candidates]} { error "no $kind net in the clock tree" }
    foreach {name pin} $::detached_sram_clocks {
        set iterm [[$block findInst $name] findITerm $pin]
        $iterm disconnect
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach net $candidates {
            if {[llength [loads_of $net]] >= 8} continue
            lassign [driver_location $net] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} { error "no $kind net with room for $name/$pin" }
        $iterm connect $best
        puts [format "%s/%s on %s net %s, %.0f um from its driver" $name $pin $kind [$best getName] \
            [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
}

# LATENCY
# Arrival of the clock's rising edge at a pin at the slow corner, in ns,
# midway between early and late.
proc slow_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [expr {[dict get $times clk_core slow] * 1e9}]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrival {} {
    return [mean_clock_arrival clk_core slow]
}

proc sram_lead {} {
    set registers [register_arrival]
    set lead 0.0
    foreach iterm [sram_clock_pins] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [slow_arrival $name]
        puts [format "%s at %.3f ns, registers at %.3f ns" $name $arrival $registers]
        set lead [expr {max($lead, $registers - $arrival)}]
    }
    return $lead
}

# One plain buffer between a net and the given loads, at x and y. Returns
# the buffer's input pin, the one load left on the net.
proc insert_clock_pad {net loads name x y {master sg13g2_buf_2}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_net]
    $inner setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    return [$buffer findITerm A]
}

# A pad taken out again: its loads go back to its input net.
proc remove_clock_pad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Buffers in front of the loads of a net, placed at the first load, until the
# measure is within half a buffer's delay (about 0.06 ns) of the target.
# Plain buffers track the tree across corners, which delay cells do not.
proc pad_latency {net loads measure target {master sg13g2_buf_2}} {
    lassign [[lindex $loads 0] getAvgXY] found x y
    set count 0
    set now [{*}$measure]
    while {$target - $now > 0.06} {
        if {$count == 40} { error "clock latency stuck at $now ns against $target ns" }
        set loads [list [insert_clock_pad $net $loads "clock_pad_[incr ::clock_pad_count]" $x $y $master]]
        estimate_parasitics -placement
        set now [{*}$measure]
        incr count
    }
    puts [format "%d buffers ahead of %s, now %.3f ns against %.3f ns" $count [$net getName] $now $target]
}

# Items are {x y object}. They are cut into count groups of near-equal
# size, each time across the longer side of their bounding box.
proc groups_by_location {items count} {
    if {$count <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -real -index $axis $items]
    set first [expr {$count / 2}]
    set cut [expr {int(round([llength $items] * double($first) / $count))}]
    return [concat [groups_by_location [lrange $items 0 [expr {$cut - 1}]] $first] \
        [groups_by_location [lrange $items $cut end] [expr {$count - $first}]]]
}
