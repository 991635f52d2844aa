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

# The first net below the root whose loads split into a part that reaches
# the partitions and a part that does not. The second part is the register
# branch, SRAMs included.
proc reaches_block {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "eoc_partition"} { return 1 }
    if {![is_buffer $inst]} { return 0 }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [loads_of $net] {
        if {[reaches_block $load]} { return 1 }
    }
    return 0
}

proc register_branch {net} {
    while 1 {
        set loads [loads_of $net]
        set free {}
        foreach iterm $loads {
            if {![reaches_block $iterm]} { lappend free $iterm }
        }
        if {[llength $free]} { return [list $net $free] }
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            error "no register branch below [$net getName]"
        }
        set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
    }
}

# BALANCING CHAINS
# The tree builder delays the partitions' taps to its own idea of their
# insertion, which left them 3.4 ns late. Those chains are taken out, and
# each tap is then delayed to the trunk's 2.0 ns by buffers of its own. The
# chains in front of the clk_cfg gate stay, because they balance the gated
# registers against the rest of clk_core.
proc drives_block {inst} {
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [loads_of $net] {
        set next [$load getInst]
        if {[[$next getMaster] getName] eq "eoc_partition"} { return 1 }
        if {([is_buffer $next] || [string match delaybuf_* [$next getName]]) && [drives_block $next]} { return 1 }
    }
    return 0
}

proc remove_balancing_buffers {} {
    set names {}
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match delaybuf_* [$inst getName]]} continue
        if {[drives_block $inst]} { lappend names [$inst getName] } else { incr kept }
    }
    puts "Keeping $kept balancing buffers off the partitions' taps"
    if {![llength $names]} return
    remove_buffers {*}$names
    foreach name $names {
        if {[[ord::get_db_block] findInst $name] ne "NULL"} { error "balancing buffer $name is still in place" }
    }
    puts "Removed [llength $names] balancing buffers of the tree builder"
}

# NORTH-EAST BRANCH
# The column east of u_partition3 holds the stream's output stage. The tree
# builder feeds its leaf buffers from the band under the partition, up to
# 0.9 mm away, and that one wire cost up to 0.7 ns. The column's leaf
# buffers get a branch of their own instead: a root in the middle of the
# column and one buffer for every eight leaves.
proc create_clock_buffer {name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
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

proc northeast_leaves {} {
    set east [[lindex [sorted_insts eoc_partition] end] getBBox]
    set leaves {}
    foreach net [tree_nets] {
        if {[net_kind $net] ne "leaf"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        lassign [$driver getLocation] x y
        if {$x > [$east xMax] && $y > [$east yMin]} { lappend leaves $driver }
    }
    return $leaves
}

proc northeast_sinks {} {
    set pins {}
    foreach leaf [northeast_leaves] {
        foreach iterm [loads_of [[$leaf findITerm X] getNet]] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

# The arrivals are read straight from the timing graph, which is brought up
# to date first, since a pad was just added.
proc northeast_arrival {} {
    sta::worst_slack_cmd max
    set values {}
    foreach pin [northeast_sinks] { lappend values [slow_arrival $pin] }
    return [mean_of $values]
}

# Clock buffers over groups of up to 8 pins by position, level by level,
# until at most 8 are left for the caller to drive.
proc cluster_buffers {pins prefix} {
    while {[llength $pins] > 8} {
        set pins [lsort -command {apply {{a b} {
            expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
        }}} $pins]
        set groups [expr {([llength $pins] + 7) / 8}]
        set size [expr {([llength $pins] + $groups - 1) / $groups}]
        set inputs {}
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $pins [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set xs {}
            set ys {}
            foreach iterm $members {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            set buffer [create_clock_buffer "${prefix}_[incr ::clock_group_count]" [mean_of $xs] [mean_of $ys]]
            foreach iterm $members {
                $iterm disconnect
                $iterm connect [[$buffer findITerm X] getNet]
            }
            lappend inputs [$buffer findITerm A]
        }
        set pins $inputs
    }
    return $pins
}

proc build_northeast_branch {} {
    set leaves [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} [northeast_leaves]]
    set count [llength $leaves]
    if {!$count} { error "no leaf buffers east of the last partition" }

    # The root hangs up to five levels above the southernmost leaf's old
    # branch, so that the branch starts early, and is padded afterwards.
    # Hung one level above, it came out 0.58 ns late.
    set source [input_net [lindex $leaves 0]]
    for {set level 0} {$level < 6} {incr level} {
        set driver [driver_of $source]
        if {$driver eq "NULL" || ![is_buffer $driver]} break
        set source [input_net $driver]
    }
    set xs {}
    set ys {}
    set pins {}
    set old_nets {}
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend pins [$leaf findITerm A]
        lappend old_nets [input_net $leaf]
    }
    set root [create_clock_buffer clock_east_root [mean_of $xs] [mean_of $ys]]
    [$root findITerm A] connect $source
    foreach pin [cluster_buffers $pins clock_east] {
        $pin disconnect
        $pin connect [[$root findITerm X] getNet]
    }

    # Old branch buffers that drive nothing now are taken out.
    puts [format "North-east branch: %d leaf buffers below %s, %d old branch buffers removed" \
        $count [$source getName] [remove_dangling_buffers $old_nets]]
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

    set port [$block findBTerm clk_core]
    set box [$port getBBox]
    set feed [trunk_chain [$port getNet] [$box xMax] [$box yMin] [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $y \
        clock_trunk_feed]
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

# FANOUT
# The tree builder drove the 32 leaf buffers of clk_cfg from one root, over
# the fanout limit of 8. Such loads are split into groups of 8 by position,
# each behind a buffer of its own.
proc split_clock_fanout {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set loads [loads_of $net]
        if {[llength $loads] <= 8} continue
        foreach pin [cluster_buffers $loads clock_split] { $pin connect $net }
        puts "[$net getName]: [llength $loads] loads split into groups of 8"
    }
}

# CLK_CFG ARRIVAL
# With both corners loaded, OpenSTA gives the generated clock one source
# latency up to the gate for both corners, 0.4 ns short at the slow one. The
# slow arrival is therefore rebuilt from clk_core at the gate's input, the
# gate's own delay and the part of clk_cfg below the gate.
proc cfg_gate {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst getName] }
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
    if {![regexp {CLK \^ -> GCLK \^.*?\nDelay = ([0-9.]+)} $text -> delay]} {
        error "no rising delay of $gate in\n$text"
    }
    return [expr {[slow_arrival $gate/CLK] + $delay + $below}]
}

