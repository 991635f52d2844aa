# CLOCK TRIM ON THE EXTRACTED WIRES
# Sourced by the ECO once its per-corner extraction is read, with
# clock_tree.tcl and signoff's clock_arrival procedures loaded.
#
# The acceptance table reads the clock on sign-off's parasitics: every
# capacitance 12% up at the slow corner and 12% down at the fast one. There
# the trunk's arrivals at the fast corner are 0.455 of those at the slow
# corner, where the flow's nominal SPEF gives 0.50, and the partitions'
# pin windows (1.55 to 1.75 ns slow, 0.77 to 0.91 ns fast) leave a pin a band
# of about 60 ps at the slow corner: early enough for the slow window's top
# and late enough for the fast window's bottom. The placement estimate of
# the tree stage cannot aim into that band (make_signoff_3 read 0.745 to
# 0.794 ns at the fast corner on these parasitics). The trim measures
# each pin at both corners on this extraction and tries, behind each
# partition's tap, no pad or one plain buffer of each size, keeping the
# choice whose worse margin to the two windows is largest. The own
# registers get pads behind the register root the same way, against the
# sinks' insertion windows. Only short nets change, between a buffer and
# the pad beside it: their wires are destroyed, so that they are estimated
# from placement until the ECO routes them, and every other net keeps its
# extracted parasitics.

set ::trim_pad_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set ::trim_changed_nets {}

# The insertion windows of every sink, as make check-clock judges them.
set ::trim_sink_window {slow {2.65 3.25} fast {1.28 1.64}}

proc corner_arrivals {pin_name} {
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    return [list [expr {[dict get $times clk_core slow] * 1e9}] [expr {[dict get $times clk_core fast] * 1e9}]]
}

# Worse margin of a slow and a fast arrival to their windows, in ns.
proc window_margin {slow fast windows} {
    lassign [dict get $windows slow] slow_low slow_high
    lassign [dict get $windows fast] fast_low fast_high
    return [tcl::mathfunc::min [expr {$slow - $slow_low}] [expr {$slow_high - $slow}] \
        [expr {$fast - $fast_low}] [expr {$fast_high - $fast}]]
}

# A buffer between a driver and everything it drives, beside the driver.
proc pad_behind {driver name master} {
    set output [[$driver findITerm X] getNet]
    lassign [[$driver findITerm X] getAvgXY] found x y
    return [insert_clock_pad $output [loads_of $output] $name $x $y $master]
}

# Earliest fast and latest slow arrival of the top's own clk_core registers.
proc own_register_span {} {
    set slow {}
    set fast {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] clk_core] {
        set inst [[ord::get_db_block] findInst [file dirname [string map {\\ {}} [sta::get_full_name $pin]]]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} continue
        lappend slow [expr {[dict get $corners slow] * 1e9}]
        lappend fast [expr {[dict get $corners fast] * 1e9}]
    }
    return [list [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast]]
}

# PARTITION PINS
# Each candidate is a master for the tap and one or two pads behind it, or
# no pad. A smaller tap adds up to 0.02 ns at the slow corner and next to
# nothing at the fast one; a pad adds about 0.09 and 0.04 ns. Nothing
# smaller than sg13g2_buf_4 drives a partition's pin, and nothing smaller
# than sg13g2_buf_8 drives it without a pad, to keep the pin's slew.
proc trim_partition_pins {} {
    set windows [pin_windows]
    set block [ord::get_db_block]
    set pad_choices [concat [list {}] [lmap master $::trim_pad_masters { list $master }] \
        [list {sg13g2_buf_16 sg13g2_buf_16}]]
    foreach inst [sorted_insts eoc_partition] {
        set pin "[$inst getName]/clk_core"
        set tap [driver_of [[$inst findITerm clk_core] getNet]]
        set tap_master [[$tap getMaster] getName]
        set name clock_trim_[$inst getName]
        lassign [corner_arrivals $pin] slow fast
        set best [list [window_margin $slow $fast $windows] $tap_master {} $slow $fast]
        foreach pads $pad_choices {
            set driver $tap
            set count 0
            foreach master $pads {
                pad_behind $driver ${name}_[incr count] $master
                set driver [$block findInst ${name}_$count]
            }
            set tap_choices [lsort -unique [list $tap_master sg13g2_buf_8]]
            if {[llength $pads]} { set tap_choices [lsort -unique [concat $tap_master $::trim_pad_masters]] }
            foreach tap_choice $tap_choices {
                $tap swapMaster [[ord::get_db] findMaster $tap_choice]
                lassign [corner_arrivals $pin] padded_slow padded_fast
                set margin [window_margin $padded_slow $padded_fast $windows]
                puts [format "  candidate %s: tap %s, pads {%s}: %.3f/%.3f ns, margin %.3f ns" $pin $tap_choice $pads \
                    $padded_slow $padded_fast $margin]
                if {$margin > [lindex $best 0]} {
                    set best [list $margin $tap_choice $pads $padded_slow $padded_fast]
                }
            }
            $tap swapMaster [[ord::get_db] findMaster $tap_master]
            for {} {$count > 0} {incr count -1} { remove_clock_pad [$block findInst ${name}_$count] }
        }
        lassign $best margin tap_choice pads slow_after fast_after
        set driver $tap
        set count 0
        foreach master $pads {
            lappend ::trim_changed_nets [[$driver findITerm X] getNet]
            pad_behind $driver ${name}_[incr count] $master
            set driver [$block findInst ${name}_$count]
            lappend ::trim_changed_nets [[$driver findITerm X] getNet]
        }
        $tap swapMaster [[ord::get_db] findMaster $tap_choice]
        puts [format "Clock trim %s: %.3f/%.3f ns (slow/fast), tap %s, pads {%s}, %.3f/%.3f ns, margin %.3f ns" \
            $pin $slow $fast $tap_choice $pads $slow_after $fast_after $margin]
    }
}

# OWN REGISTERS
# Pads go behind the register root's pad one at a time while each raises
# the registers' worse margin to the insertion windows.
proc trim_own_registers {} {
    set register_root [[ord::get_db_block] findInst clock_register_root]
    if {$register_root eq "NULL"} { error "no clock_register_root" }
    set root [driver_of [input_net $register_root]]
    if {$root eq "NULL" || ![is_buffer $root]} { error "no pad ahead of the register root" }
    lassign [own_register_span] slow fast
    set margin [window_margin $slow $fast $::trim_sink_window]
    puts [format "Clock trim own registers: latest %.3f ns slow, earliest %.3f ns fast, margin %.3f ns" \
        $slow $fast $margin]
    for {set count 1} {$count <= 3} {incr count} {
        set name clock_trim_registers_$count
        pad_behind $root $name sg13g2_buf_16
        lassign [own_register_span] padded_slow padded_fast
        set padded [window_margin $padded_slow $padded_fast $::trim_sink_window]
        if {$padded <= $margin} {
            remove_clock_pad [[ord::get_db_block] findInst $name]
            break
        }
        lappend ::trim_changed_nets [[$root findITerm X] getNet] \
            [[[[ord::get_db_block] findInst $name] findITerm X] getNet]
        set root [[ord::get_db_block] findInst $name]
        set margin $padded
        puts [format "Clock trim own registers: pad %d, %.3f ns slow, %.3f ns fast, margin %.3f ns" \
            $count $padded_slow $padded_fast $margin]
    }
}

# The wires of the nets that changed, so that the next extraction reads no
# stale wire and they are estimated from placement until routed.
proc trim_destroy_wires {} {
    set destroyed 0
    foreach net [lsort -unique $::trim_changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
    }
    return $destroyed
}

# Both corners of every partition pin and of the own registers, as the
# clock table will read them.
proc report_trimmed_clock {} {
    set windows [pin_windows]
    foreach inst [sorted_insts eoc_partition] {
        lassign [corner_arrivals "[$inst getName]/clk_core"] slow fast
        puts [format "Clock at %s/clk_core: %.3f ns slow, %.3f ns fast, margin %.3f ns" [$inst getName] \
            $slow $fast [window_margin $slow $fast $windows]]
    }
    lassign [own_register_span] slow fast
    puts [format "Own registers: latest %.3f ns slow, earliest %.3f ns fast, margin %.3f ns" \
        $slow $fast [window_margin $slow $fast $::trim_sink_window]]
}
