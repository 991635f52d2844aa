# The timer keeps no clock paths at a hardened block's clock pin, so its
# arrival is read from the launch of the latest and the earliest path that
# starts there.
proc block_pin_arrival {pin_name} {
    set times {}
    foreach side {max min} {
        sta::redirect_string_begin
        report_checks -rise_from [get_pins $pin_name] -path_delay $side -scenes slow -format full -digits 4 \
            -group_path_count 1
        set text [sta::redirect_string_end]
        if {![regexp -line "^\\s*\\S+\\s+(\\S+) \\^ $pin_name \\(" $text -> time]} {
            error "no clock arrival at $pin_name in\n$text"
        }
        lappend times $time
    }
    return [mean_of $times]
}

proc partition_pin_arrival {} {
    set values {}
    foreach inst [sorted_insts eoc_partition] { lappend values [block_pin_arrival "[$inst getName]/clk_core"] }
    return [mean_of $values]
}

# PARTITION INSERTION
# Mean of the early and late clock tree paths of the partition's slow view.
proc partition_insertion {} {
    foreach path $::env(ADDITIONAL_SLOW_LIBS) {
        if {[file tail $path] ne "eoc_partition_slow.lib"} continue
        set values {}
        foreach {all kind value} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.eE]+)"\)} [exec cat $path]] {
            lappend values $value
        }
        if {[llength $values] != 2} { error "$path has [llength $values] clock tree paths, not 2" }
        return [mean_of $values]
    }
    error "no slow view of the partition among ADDITIONAL_SLOW_LIBS"
}

# CLOCK BUFFERS
# A buffer whose spot falls on a macro goes to the nearest point 2 um
# outside it, so that legalization moves it only a little.
proc outside_macros {x y} {
    set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

proc create_clock_buffer {name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    lassign [outside_macros [expr {round($x)}] [expr {round($y)}]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $buffer
}

proc input_net {inst} {
    return [[$inst findITerm A] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# PARTITION TRUNK
# The four partition pins hang on a trunk of their own, an H of equal arms
# from a root midway between partitions 1 and 2, fed from the clock port by
# a chain of repeaters. The tree builder's macro tree had unequal arms and
# the pads that evened them out at placement came out 0.3 ns apart after
# routing. Equal arms stay equal whatever the wires turn out to be. The
# repeaters stand 600 um apart, since a buffer costs more than the wire
# between two of them; 300 um made the pins 0.5 ns later.
set ::trunk_spacing 600.0

proc trunk_chain {net x0 y0 x1 y1 name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $::trunk_spacing)))}]
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
        set buffer [create_clock_buffer ${name}_$index $x $y]
        [$buffer findITerm A] connect $net
        set net [[$buffer findITerm X] getNet]
    }
    return $net
}

proc remove_dangling_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[lsearch -exact [[ord::get_db_block] getNets] $net] < 0} continue
        if {[llength [loads_of $net]] || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} continue
        set upstream [input_net $driver]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$upstream ne "NULL"} { lappend nets $upstream }
    }
    return $removed
}

proc build_partition_trunk {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach inst [sorted_insts eoc_partition] { lappend pins [$inst findITerm clk_core] }
    if {[llength $pins] != 4} { error "[llength $pins] partition clock pins, not 4" }
    set xs {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
    }
    set y [expr {$y - round(15.0 * $dbu)}]

    # The feed starts with a repeater at the port. With the first one 550 um
    # away, the port's sg13g2_buf_4 drove that wire: 0.11 ns at the slow
    # corner and 0.05 at the fast one on sign-off's parasitics, the worst
    # ratio of the trunk, and the next repeater's slow input took 0.17 ns
    # more (make_signoff_3).
    set port [$block findBTerm clk_core]
    set box [$port getBBox]
    set x0 [$box xMax]
    set y0 [$box yMin]
    set x1 [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y - $y0)) / double($dbu) / $::trunk_spacing)))}]
    set feed [$port getNet]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [create_clock_buffer clock_trunk_feed_[expr {$index + 1}] \
            [expr {$x0 + ($x1 - $x0) * $index / double($count)}] [expr {$y0 + ($y - $y0) * $index / double($count)}]]
        [$buffer findITerm A] connect $feed
        set feed [[$buffer findITerm X] getNet]
    }
    set root [trunk_chain $feed [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $y \
        [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $y clock_trunk_root]

    set old_nets {}
    foreach side {0 1} {
        set left [lindex $xs [expr {2 * $side}]]
        set right [lindex $xs [expr {2 * $side + 1}]]
        set middle [expr {($left + $right) / 2}]
        set arm [trunk_chain $root [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $y $middle $y clock_trunk_arm$side]
        foreach index [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
            set pin [lindex $pins $index]
            set tap [trunk_chain $arm $middle $y [lindex $xs $index] $y clock_trunk_tap$index]
            lappend old_nets [$pin getNet]
            $pin disconnect
            $pin connect $tap
        }
    }
    puts "Partition trunk built, [remove_dangling_buffers $old_nets] buffers of the old taps removed"
}

# REGISTER TREE
# The top's own sinks lie in two places: the band under the partitions and
# the stream column east of the last one. The gaps between the partitions
# have no rows, and the row-buffer strip holds no sink. The tree builder's register tree was 22
# buffers deep and spread 0.6 ns, so it is replaced by one of our own: an
# H of equal arms along the band with 16 taps, a second H up the column
# with 4 taps, and under each tap three levels of buffers over groups of at
# most 8 sinks, cut by location. Every sink then sits the same number of
# buffers from the root, and the taps are evened out by plain buffers. The
# top level groups at most 4, so that a busy tap drives two or more
# buffers: the tap of 361 sinks, with one, came out 0.13 ns after the
# median after routing.
set ::band_taps 16
set ::column_taps 4
set ::tap_depth 3

# Sinks of clk_core below the port other than the partitions: register and
# latch clock pins and the clk_cfg gate. Buffers on the way, and the tree
# builder's dummy loads, are the old tree.
proc old_register_tree {} {
    set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
    set nets [list $port_net]
    set sinks {}
    set cells {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads_of [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[string match clock_trunk_* [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL"} { set output [$inst findITerm Y] }
            if {[is_buffer $inst] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                lappend cells $inst
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $cells]
}

proc remove_old_register_tree {cells} {
    set nets {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} { lappend nets $net }
        }
    }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach net $nets {
        if {[llength [$net getITerms]] || [llength [$net getBTerms]]} { error "[$net getName] still connected" }
        odb::dbNet_destroy $net
    }
    puts "Removed [llength $cells] cells of the tree builder's register tree"
}

proc dict_get_or {dictionary args} {
    if {[dict exists $dictionary {*}$args]} { return [dict get $dictionary {*}$args] }
    return {}
}

proc pin_item {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y $iterm]
}

# One level of buffers over the pins, each at the centre of its group.
# Returns the new buffers' input pins.
proc cluster_level {pins prefix {size 8}} {
    if {![llength $pins]} { return {} }
    set groups [groups_by_location [lmap pin $pins { pin_item $pin }] \
        [expr {([llength $pins] + $size - 1) / $size}]]
    set inputs {}
    foreach group $groups {
        set xs [lmap item $group { lindex $item 0 }]
        set ys [lmap item $group { lindex $item 1 }]
        set buffer [create_clock_buffer "${prefix}_[incr ::clock_group_count]" [mean_of $xs] [mean_of $ys]]
        set net [[$buffer findITerm X] getNet]
        foreach item $group {
            set pin [lindex $item 2]
            $pin disconnect
            $pin connect $net
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# A clock gate stands where a buffer one level above the leaves would, since
# its own leaf buffers drive the registers behind it.
proc build_tap_tree {tap_net sinks gates prefix} {
    set pins $sinks
    for {set level 0} {$level < $::tap_depth} {incr level} {
        if {$level == $::tap_depth - 1} { lappend pins {*}$gates }
        set pins [cluster_level $pins $prefix [expr {$level == $::tap_depth - 1 ? 4 : 8}]]
    }
    if {[llength $pins] > 8} { error "[llength $pins] buffers left under [$tap_net getName]" }
    foreach pin $pins {
        $pin disconnect
        $pin connect $tap_net
    }
}

# An H of equal arms along one axis: from the node at position, arms of a
# quarter of the span to two nodes, and so on until there are count taps.
# Returns the tap nets in order of position.
proc build_h_tree {net axis position other span count name} {
    if {$count == 1} { return [list $net] }
    set arm [expr {$span / 4.0}]
    set taps {}
    foreach side {-1 1} {
        set next [expr {$position + $side * $arm}]
        if {$axis eq "x"} {
            set child [trunk_chain $net $position $other $next $other ${name}_[expr {$side < 0 ? "w" : "e"}]]
        } else {
            set child [trunk_chain $net $other $position $other $next ${name}_[expr {$side < 0 ? "s" : "n"}]]
        }
        lappend taps {*}[build_h_tree $child $axis $next $other [expr {$span / 2.0}] [expr {$count / 2}] \
            ${name}_[expr {$side < 0 ? "w" : "e"}]]
    }
    return $taps
}

proc build_register_tree {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set partitions [sorted_insts eoc_partition]
    set south [[[lindex $partitions 0] getBBox] yMin]
    set east [[[lindex $partitions end] getBBox] xMax]

    lassign [old_register_tree] sinks cells
    set cfg_gate [cfg_gate]
    set gate_pin ""
    set registers {}
    set gates {}
    foreach iterm $sinks {
        set inst [$iterm getInst]
        if {[$inst getName] eq $cfg_gate} {
            set gate_pin $iterm
        } elseif {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
        $iterm disconnect
    }
    if {$gate_pin eq ""} { error "the clk_cfg gate is not on the clk_core tree" }
    remove_old_register_tree $cells

    # The register root hangs on the trunk's root, so that the feed from
    # the port is shared with the partitions.
    set trunk_root [[[$block findInst clock_trunk_root_1] findITerm X] getNet]
    set band_y [expr {([$core yMin] + $south) / 2}]
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set root [create_clock_buffer clock_register_root $middle $band_y]
    [$root findITerm A] connect $trunk_root
    set root_net [[$root findITerm X] getNet]
    set band_root [create_clock_buffer clock_band_root $middle $band_y]
    [$band_root findITerm A] connect $root_net
    # The column's H spans the height that its sinks fill, from the band up
    # to the highest of them: the stream output stage stands in the lower
    # three quarters of the column, and an H over the full height left its
    # north tap without a sink.
    set column_top $south
    foreach iterm [concat $registers $gates] {
        lassign [$iterm getAvgXY] found x y
        if {$x > $east && $y > $south} { set column_top [expr {max($column_top, $y)}] }
    }
    if {$column_top == $south} { error "no clock sink in the stream column" }
    set column_span [expr {double($column_top - $south) + 1}]
    set column_x [expr {($east + [$core xMax]) / 2}]
    set column_y [expr {round($south + $column_span / 2)}]
    set column_feed [trunk_chain $root_net $middle $band_y $column_x $band_y clock_column_feed]
    set column_root [trunk_chain $column_feed $column_x $band_y $column_x $column_y clock_column_root]

    set band_nets [build_h_tree [[$band_root findITerm X] getNet] x $middle $band_y \
        [expr {double([$core xMax] - [$core xMin])}] $::band_taps clock_band]
    set column_nets [build_h_tree $column_root y $column_y $column_x $column_span $::column_taps clock_column]

    # Each sink goes to the tap of its slice, the column's by height and
    # the rest by position along the band.
    set band_width [expr {double([$core xMax] - [$core xMin]) / $::band_taps}]
    set column_height [expr {$column_span / $::column_taps}]
    set slices {}
    foreach kind {registers gates} {
        foreach iterm [set $kind] {
            lassign [$iterm getAvgXY] found x y
            if {$x > $east && $y > $south} {
                set tap [expr {min($::column_taps - 1, int(($y - $south) / $column_height))}]
                set tap_net [lindex $column_nets $tap]
            } else {
                set tap [expr {max(0, min($::band_taps - 1, int(($x - [$core xMin]) / $band_width)))}]
                set tap_net [lindex $band_nets $tap]
            }
            dict set slices $tap_net $kind [concat [dict_get_or $slices $tap_net $kind] [list $iterm]]
        }
    }

    # A tap's arrival is that of its registers, those behind its gates too.
    set ::clock_taps {}
    foreach tap_net [concat $band_nets $column_nets] {
        if {![dict exists $slices $tap_net]} continue
        set pins [dict_get_or $slices $tap_net registers]
        set tap_gates [dict_get_or $slices $tap_net gates]
        build_tap_tree $tap_net $pins $tap_gates clock_leaf
        foreach iterm $tap_gates { lappend pins {*}[gated_registers [$iterm getInst]] }
        dict set ::clock_taps $tap_net $pins
    }

    # The clk_cfg gate hangs on the port itself, and its registers are
    # delayed below it. With both corners loaded, the flow gives clk_cfg
    # the slow corner's latency up to the gate at the fast corner too. Hung
    # on a branch from the register root, 1.3 ns of hold misses that no
    # single-corner session sees then came up in the flow.
    $gate_pin connect [[$block findBTerm clk_core] getNet]
    set ::clock_register_root $root
    set ::clock_band_root $band_root
    puts [format "Register tree: %d sinks and %d clock gates under %d band taps and %d column taps" \
        [llength $registers] [llength $gates] [llength $band_nets] [llength $column_nets]]
}

# Pads as pad_latency adds them, then the last one taken out again if the
# arrival comes nearer the target without it. A pad adds 0.08 to 0.15 ns,
# and the first top run overshot the partition flops by 0.08 ns.
proc pad_nearest {net loads measure target} {
    set count [expr {[info exists ::clock_pad_count] ? $::clock_pad_count : 0}]
    pad_latency $net $loads $measure $target
    if {![info exists ::clock_pad_count] || $::clock_pad_count == $count} return
    set padded [{*}$measure]
    set pad [[ord::get_db_block] findInst clock_pad_$::clock_pad_count]
    set driven [loads_of [[$pad findITerm X] getNet]]
    remove_clock_pad $pad
    estimate_parasitics -placement
    set bare [{*}$measure]
    if {abs($bare - $target) <= abs($padded - $target)} {
        puts [format "last pad ahead of %s taken out again, %.3f ns against %.3f ns" [$net getName] $bare $target]
        return
    }
    lassign [[lindex $driven 0] getAvgXY] found x y
    insert_clock_pad $net $driven clock_pad_[incr ::clock_pad_count] $x $y
    estimate_parasitics -placement
}

# Mean slow arrival of the sinks under a tap.
proc tap_arrival {tap_net} {
    sta::worst_slack_cmd max
    set values {}
    foreach iterm [dict get $::clock_taps $tap_net] {
        lappend values [slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    return [mean_of $values]
}

proc band_arrival {} {
    set values {}
    dict for {tap_net pins} $::clock_taps {
        if {[string match clock_band* [$tap_net getName]]} { lappend values [tap_arrival $tap_net] }
    }
    return [mean_of $values]
}

proc column_arrival {} {
    set values {}
    dict for {tap_net pins} $::clock_taps {
        if {[string match clock_column* [$tap_net getName]]} { lappend values [tap_arrival $tap_net] }
    }
    return [mean_of $values]
}

# The buffer that a tap drives, sized for the tap's arrival: the master of
# the four that comes closest to the target is kept.
proc trim_tap {tap_net target} {
    set buffers [lmap pin [loads_of $tap_net] { $pin getInst }]
    set best ""
    foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        foreach inst $buffers { $inst swapMaster [[ord::get_db] findMaster $master] }
        set error [expr {abs([tap_arrival $tap_net] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    foreach inst $buffers { $inst swapMaster [[ord::get_db] findMaster $best] }
    return $best
}

# LEAF BALANCE
# A register behind a clock gate passes the gate and a sg13g2_buf_4 leaf
# where a free one passes two sg13g2_buf_16 levels. In the first gated top
# the gated registers came out 0.08 ns later on average and up to 0.16 ns
# later than the free ones, and the own registers spread 0.47 ns on the
# global routes. In each tap, free leaves more than half a pad earlier than
# the median of the tap's gated leaves get a pad ahead of their buffer.
proc tap_leaves {tap_net} {
    set leaves {}
    set nets [list $tap_net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set registers {}
        foreach iterm [loads_of [lindex $nets $index]] {
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} continue
            if {[is_buffer $load]} {
                lappend nets [[$load findITerm X] getNet]
            } elseif {[string match sg13g2_slgcp_* [[$load getMaster] getName]]} {
                lappend nets [[$load findITerm GCLK] getNet]
            } else {
                lappend registers $iterm
            }
        }
        if {[llength $registers]} { lappend leaves [lindex $nets $index] $registers }
    }
    return $leaves
}

proc pins_arrival {iterms} {
    return [mean_of [lmap iterm $iterms { slow_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]]
}

proc balance_leaves {} {
    sta::worst_slack_cmd max
    set padded 0
    set leaf_count 0
    dict for {tap_net pins} $::clock_taps {
        set gated {}
        set free {}
        foreach {net registers} [tap_leaves $tap_net] {
            set driver [driver_of $net]
            set upstream [driver_of [input_net $driver]]
            set arrival [pins_arrival $registers]
            if {$upstream ne "NULL" && [string match sg13g2_slgcp_* [[$upstream getMaster] getName]]} {
                lappend gated $arrival
            } else {
                lappend free [list $driver $arrival]
            }
            incr leaf_count
        }
        if {![llength $gated]} continue
        set values [lsort -real $gated]
        set target [lindex $values [expr {[llength $values] / 2}]]
        foreach item $free {
            lassign $item driver arrival
            if {$target - $arrival <= 0.06} continue
            set pin [$driver findITerm A]
            lassign [$pin getAvgXY] found x y
            insert_clock_pad [$pin getNet] [list $pin] clock_pad_[incr ::clock_pad_count] $x $y
            incr padded
        }
    }
    estimate_parasitics -placement
    puts "Leaf balance: $padded of $leaf_count leaves padded"
}

# The band's H is shorter than the column's branch, so the band is padded
# at its root first. The taps then differ mainly by their number of sinks,
# the busiest being latest. A pad adds about 0.14 ns, so only a tap more
# than 0.1 ns early gets one, and each tap's first buffer is then sized to
# bring it nearest the median tap.
proc balance_taps {} {
    set band_pin [$::clock_band_root findITerm A]
    pad_nearest [$band_pin getNet] [list $band_pin] band_arrival [column_arrival]
    set arrivals {}
    dict for {tap_net pins} $::clock_taps {
        dict set arrivals $tap_net [tap_arrival $tap_net]
    }
    set values [lsort -real [dict values $arrivals]]
    set target [lindex $values [expr {[llength $values] / 2}]]
    dict for {tap_net arrival} $arrivals {
        if {$target - $arrival > 0.1} {
            pad_latency $tap_net [loads_of $tap_net] [list tap_arrival $tap_net] $target sg13g2_buf_4
        }
        set master [trim_tap $tap_net $target]
        puts [format "%-32s %4d sinks at %.3f ns, %.3f ns with %s" [$tap_net getName] \
            [llength [dict get $::clock_taps $tap_net]] $arrival [tap_arrival $tap_net] $master]
    }
    set arrivals [lmap tap_net [dict keys $::clock_taps] { tap_arrival $tap_net }]
    puts [format "Taps from %.3f to %.3f ns against %.3f ns" [tcl::mathfunc::min {*}$arrivals] \
        [tcl::mathfunc::max {*}$arrivals] $target]
}

# FANOUT
# The tree builder drove the 32 leaf buffers of clk_cfg from one root, over
# the fanout limit of 8. Such loads are split into groups of 8 by position,
# each behind a buffer of its own.
proc split_clock_fanout {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set loads [loads_of $net]
        if {[llength $loads] <= 8} continue
        set pins $loads
        while {[llength $pins] > 8} { set pins [cluster_level $pins clock_split] }
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        puts "[$net getName]: [llength $loads] loads split into groups of 8"
    }
}

# CLOCK PIN WINDOW
# The partitions' constraints carry the window of their clock pin's arrival
# at each corner. Returns the slow corner's.
proc pin_windows {} {
    set path $::env(PROJECT_ROOT)/constraints/eoc_partition.func.sdc
    if {![regexp -line {^set clk_core_pin_window \{(.*)\}$} [exec cat $path] -> windows]} {
        error "no clk_core_pin_window in $path"
    }
    return $windows
}

proc slow_pin_window {} {
    return [dict get [pin_windows] slow]
}

# CLK_CFG ARRIVAL
# With both corners loaded, OpenSTA gives the generated clock one source
# latency up to the gate for both corners, 0.4 ns short at the slow one. The
# slow arrival is therefore rebuilt from clk_core at the gate's input, the
# gate's own delay and the part of clk_cfg below the gate.
proc cfg_gate {} {
    foreach inst [sorted_insts sg13g2_slgcp_*] {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL" && [$output getName] eq "clk_cfg"} { return [$inst getName] }
    }
    error "no clk_cfg gate"
}

proc cfg_register_arrival {} {
    set gate [cfg_gate]
    set below [mean_clock_arrival clk_cfg slow]
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $gate/GCLK] vertices] 0] rise]
    set below [expr {$below - [dict get $times clk_cfg slow] * 1e9}]
    sta::redirect_string_begin
    report_dcalc -from [get_pins $gate/CLK] -to [get_pins $gate/GCLK] -scene slow -max -digits 4
    set text [sta::redirect_string_end]
    # The fraction is spelled out: after the non-greedy match, Tcl takes the
    # shortest number, which read 0.1333 ns as 0.
    if {![regexp {CLK \^ -> GCLK \^.*?\nDelay = (\d+\.\d+)\n} $text -> delay]} {
        error "no rising delay of $gate in\n$text"
    }
    return [expr {[slow_arrival $gate/CLK] + $delay + $below}]
}

