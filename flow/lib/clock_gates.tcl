# CLOCK GATES
# Left to itself, the tree builder hangs every clock gate on a macro tree of
# its own, builds a whole tree under each gate and then delays the free
# registers to match. The gates are therefore split before the tree is
# built: each leaf group of up to eight registers gets a buffer of its own,
# and each gate is cloned once for every pair of leaf buffers. The tree is
# built over the free registers and one stand-in register for each gate.
# Afterwards each gate takes the place of the buffer one level above the
# leaf buffer that drives its stand-in, and the stand-in is removed.
#
# The gate cell is weak. Driving eight leaf buffers it took 0.45 to 0.75 ns,
# four 0.33 to 0.39 ns and two 0.23 ns on average, and sg13g2_buf_4 leaves
# came out earlier than larger ones behind it.
set ::gate_leaf_buffer sg13g2_buf_4
set ::gate_leaves 2

# The top's clk_cfg gate makes a clock of its own and stays as it is.
proc clock_gate_insts {} {
    set gates {}
    foreach inst [sorted_insts sg13g2_slgcp_*] {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL" && [$output getName] eq "clk_cfg"} continue
        lappend gates $inst
    }
    return $gates
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc groups_of_size {items size} {
    return [groups_by_location $items [expr {([llength $items] + $size - 1) / $size}]]
}

# SPAN LIMIT
# Groups cut by count alone spread over the bank: in gated_partition_2b a
# clone of the frame summaries stood 280 um from one of its two leaf
# buffers, and its registers came out 2.1 ns behind the pin. A group that
# spans more than the limit in x or y is halved by location until it does
# not. Leaf groups stay within 100 um and the leaf buffers under one clone
# within 200 um. At the tree builder's own cluster diameter (50 um) and
# 100 um, the partition got 325 gates, against 193 here (369 gate leaf
# buffers) and 153 without a limit; its sg13g2_buf_4 cells after the split
# (gate leaf and enable buffers and the placed design's own) numbered 792,
# 495 and 411.
set ::gate_leaf_span 100.0
set ::gate_clone_span 200.0

proc span_of {items} {
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc split_by_span {items limit} {
    if {[llength $items] <= 1 || [span_of $items] <= $limit} { return [list $items] }
    set groups {}
    foreach half [groups_by_location $items 2] { lappend groups {*}[split_by_span $half $limit] }
    return $groups
}

# Groups of at most size items, each within span um in x and y.
proc groups_within {items size span} {
    set limit [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups {}
    foreach group [groups_of_size $items $size] { lappend groups {*}[split_by_span $group $limit] }
    return $groups
}

proc group_centre {group} {
    return [list [expr {round([mean_of [lmap item $group { lindex $item 0 }]])}] \
        [expr {round([mean_of [lmap item $group { lindex $item 1 }]])}]]
}

proc create_placed {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc create_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

proc split_clock_gates {} {
    set root [[[ord::get_db_block] findBTerm clk_core] getNet]
    set ::split_gates {}
    set index 0
    foreach gate [clock_gate_insts] {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} { error "[$gate getName] drives nothing" }
        set registers [lmap iterm [loads_of $output] { list {*}[pin_location $iterm] $iterm }]
        set leaves [groups_within $registers 8 $::gate_leaf_span]
        set clones [groups_within [lmap leaf $leaves { list {*}[group_centre $leaf] $leaf }] $::gate_leaves \
            $::gate_clone_span]
        set number 0
        set made {}
        foreach clone $clones {
            lassign [group_centre $clone] x y
            if {$number == 0} {
                set inst $gate
                $inst setLocation $x $y
            } else {
                set inst [create_placed [[$gate getMaster] getName] "clock_gate_clone_[incr index]" $x $y]
                foreach name {GATE SCE} { [$inst findITerm $name] connect [[$gate findITerm $name] getNet] }
            }
            [$inst findITerm CLK] disconnect
            set gated [create_clock_net "[$inst getName]_gclk"]
            if {$number == 0} { [$inst findITerm GCLK] disconnect }
            [$inst findITerm GCLK] connect $gated
            foreach leaf $clone {
                set group [lindex $leaf 2]
                lassign [group_centre $group] lx ly
                set buffer [create_placed $::gate_leaf_buffer "clock_gate_leaf_[incr ::clock_gate_leaf_count]" $lx $ly]
                set net [create_clock_net "[$buffer getName]_net"]
                [$buffer findITerm A] connect $gated
                [$buffer findITerm X] connect $net
                foreach item $group { move_pin [lindex $item 2] $net }
            }
            set standin [create_placed sg13g2_dfrbpq_1 "clock_gate_standin_[incr ::clock_gate_standin_count]" $x $y]
            [$standin findITerm CLK] connect $root
            lappend ::split_gates [$inst getName] [$standin getName]
            lappend made $inst
            incr number
        }
        if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
        if {[llength $clones] > 2} { buffer_clone_enables $gate [lrange $made 1 end] }
        puts [format "%s: %d registers, %d leaf buffers, %d gates" [$gate getName] [llength $registers] \
            [llength $leaves] [llength $clones]]
    }
    puts "[expr {[llength $::split_gates] / 2}] clock gates after splitting"
}

# ENABLES
# A wide bank's clones would load its enable and test enable far beyond the
# fanout limit, and the buffers that repair then strings across the block
# broke the slew limit and the gating check of scan_enable. The clones take
# both through buffers of their own, one for every group of up to eight.
proc buffer_clone_enables {gate clones} {
    set items [lmap inst $clones { list {*}[$inst getLocation] $inst }]
    foreach group [groups_of_size $items 8] {
        lassign [group_centre $group] x y
        foreach pin {GATE SCE} {
            set name "clock_gate_[string tolower $pin]_buffer_[incr ::clock_gate_enable_count]"
            set buffer [create_placed sg13g2_buf_4 $name $x $y]
            set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
            [$buffer findITerm A] connect [[$gate findITerm $pin] getNet]
            [$buffer findITerm X] connect $net
            foreach item $group { move_pin [[lindex $item 2] findITerm $pin] $net }
        }
    }
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Buffers left without loads go, up the tree.
proc prune_clock_buffer {inst} {
    while {$inst ne "NULL" && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [llength [loads_of $output]]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        if {$input eq "NULL"} return
        set inst [driver_inst $input]
    }
}

# Each gate goes to the net that drives the buffer one level above the leaf
# buffer of its stand-in, so that it stands where that buffer stands. Where
# that net has no room under the fanout limit of 8, the gate goes one level
# higher, else one level lower, else onto the leaf net in its stand-in's
# place. Climbing further put 112 of 325 gates on the partition's clock
# port in a probe, and every register came out 2.5 ns later.
proc net_levels_above {net count} {
    set nets [list $net]
    for {set level 1} {$level <= $count} {incr level} {
        set driver [driver_inst $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

proc hang_clock_gates {} {
    set block [ord::get_db_block]
    foreach {name standin_name} $::split_gates {
        set gate [$block findInst $name]
        set standin [$block findInst $standin_name]
        set leaf_net [[$standin findITerm CLK] getNet]
        set nets [net_levels_above $leaf_net 3]
        set leaf [driver_inst $leaf_net]
        odb::dbInst_destroy $standin
        set chosen {}
        foreach level {2 3 1 0} {
            if {$level >= [llength $nets]} continue
            set net [lindex $nets $level]
            if {[llength [loads_of $net]] < 8} {
                set chosen [list $net $level]
                break
            }
        }
        if {![llength $chosen]} { error "no net with room for $name near [$leaf_net getName]" }
        lassign $chosen net levels
        [$gate findITerm CLK] connect $net
        if {$levels > 0} { prune_clock_buffer $leaf }
        puts [format "%s on %s, %d levels above its stand-in" $name [$net getName] $levels]
    }
}

# ARRIVALS
proc gated_registers {gate} {
    set registers {}
    foreach buffer_pin [loads_of [[$gate findITerm GCLK] getNet]] {
        lappend registers {*}[loads_of [[[$buffer_pin getInst] findITerm X] getNet]]
    }
    return $registers
}

# Mean slow arrival of the gated and the free registers.
proc gated_and_free_arrival {} {
    if {![info exists ::split_gates]} return
    set gated {}
    foreach gate [clock_gate_insts] {
        foreach iterm [gated_registers $gate] { dict set gated [$iterm getInst] 1 }
    }
    set times {gated {} free {}}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        dict lappend times [expr {[dict exists $gated $inst] ? "gated" : "free"}] [expr {[dict get $corners slow] * 1e9}]
    }
    foreach kind {gated free} {
        set values [dict get $times $kind]
        if {![llength $values]} continue
        puts [format "%s registers: %d, %.3f to %.3f ns, mean %.3f ns" $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_of $values]]
    }
}
