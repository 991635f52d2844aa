# CLOCK TRIM ON THE EXTRACTED WIRES
# Sourced by the ECO once its per-corner extraction is read, with
# clock_tree.tcl and signoff's clock_arrival procedures loaded.
#
# The acceptance table reads the clock on sign-off's parasitics, every
# capacitance 12% up at the slow corner and 12% down at the fast one, which
# the placement estimate of the tree stage cannot aim on. The trim measures
# each partition pin at both corners on this extraction and tries pads
# behind its tap, keeping the choice whose worse margin to the pin's two
# windows is largest. The own registers get pads behind the register root
# the same way, against the sinks' insertion windows.
#
# A pad adds about 0.09 ns at the slow corner and 0.04 ns at the fast one.
# The last pad can stand up to 90 um from its tap, in steps of 30 um, for a
# few ps more. The new nets are estimated from placement one by one, so the
# trim sees their wire. Left unestimated, u_partition3's pad routed 9 to
# 11 ps later than the trim had read it (make_signoff_4, top_routed_8a).
#
# Only the nets between a tap, its pads and the pin change. Their wires
# are destroyed, so that they are estimated until the ECO routes them, and
# every other net keeps its extracted parasitics.

# The new nets are estimated as clock wires on Metal5, where the pads'
# wires run along the band, with each corner's capacitance scaled as in the
# extraction. With the platform's clock wire figures, four times Metal5's
# resistance, a pad 210 um out read 0.043 ns later at the slow corner than
# it routed. With Metal5's, pads 60 and 90 um out read within 5 ps of their
# routes and one 210 um out still 24 ps late (top_routed_8c), so no pad
# stands further out than 90 um. Behind sg13g2_buf_4 taps, pads 90 um out
# still routed 19 and 22 ps off (top_routed_8d).
foreach {corner factor} {slow 1.12 fast 0.88} {
    set_wire_rc -clock -corner $corner -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $factor}]
}

set ::trim_pad_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set ::trim_detours {0 30 60 90}
set ::trim_changed_nets {}

# The insertion windows of every sink, as make check-clock judges them.
set ::trim_sink_window {slow {2.65 3.25} fast {1.19 1.55}}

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

# A buffer between a driver and everything it drives, beside the driver or
# the given distance from it towards the middle of the core.
proc pad_behind {driver name master {detour 0}} {
    set block [ord::get_db_block]
    set output [[$driver findITerm X] getNet]
    lassign [[$driver findITerm X] getAvgXY] found x y
    set core [$block getCoreArea]
    set step [expr {round($detour * [$block getDbUnitsPerMicron])}]
    if {$x > ([$core xMin] + [$core xMax]) / 2} { set step [expr {-$step}] }
    set pin [insert_clock_pad $output [loads_of $output] $name [expr {$x + $step}] $y $master]
    estimate_net $output
    estimate_net [[[$pin getInst] findITerm X] getNet]
    return $pin
}

proc estimate_net {net} {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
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
# Each candidate is a master for the tap and one or two pads behind it, the
# last of them at one of the distances, or no pad. A smaller tap adds up to
# 0.02 ns at the slow corner and next to nothing at the fast one. Nothing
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
        set best [list [window_margin $slow $fast $windows] $tap_master {} 0 $slow $fast]
        foreach pads $pad_choices {
            set detours [expr {[llength $pads] ? $::trim_detours : {0}}]
            set tap_choices [lsort -unique [list $tap_master sg13g2_buf_8]]
            if {[llength $pads]} { set tap_choices [lsort -unique [concat $tap_master $::trim_pad_masters]] }
            foreach detour $detours {
                set driver $tap
                set count 0
                foreach master $pads {
                    incr count
                    pad_behind $driver ${name}_$count $master [expr {$count == [llength $pads] ? $detour : 0}]
                    set driver [$block findInst ${name}_$count]
                }
                foreach tap_choice $tap_choices {
                    $tap swapMaster [[ord::get_db] findMaster $tap_choice]
                    lassign [corner_arrivals $pin] padded_slow padded_fast
                    set margin [window_margin $padded_slow $padded_fast $windows]
                    puts [format "  candidate %s: tap %s, pads {%s} %d um out: %.3f/%.3f ns, margin %.3f ns" $pin \
                        $tap_choice $pads $detour $padded_slow $padded_fast $margin]
                    if {$margin > [lindex $best 0]} {
                        set best [list $margin $tap_choice $pads $detour $padded_slow $padded_fast]
                    }
                }
                $tap swapMaster [[ord::get_db] findMaster $tap_master]
                if {!$count} continue
                for {} {$count > 0} {incr count -1} { remove_clock_pad [$block findInst ${name}_$count] }
                estimate_net [[$tap findITerm X] getNet]
            }
        }
        lassign $best margin tap_choice pads detour slow_after fast_after
        set driver $tap
        set count 0
        foreach master $pads {
            lappend ::trim_changed_nets [[$driver findITerm X] getNet]
            incr count
            pad_behind $driver ${name}_$count $master [expr {$count == [llength $pads] ? $detour : 0}]
            set driver [$block findInst ${name}_$count]
            lappend ::trim_changed_nets [[$driver findITerm X] getNet]
        }
        $tap swapMaster [[ord::get_db] findMaster $tap_choice]
        puts [format "Clock trim %s: %.3f/%.3f ns (slow/fast), tap %s, pads {%s} %d um out, %.3f/%.3f ns, margin %.3f ns" \
            $pin $slow $fast $tap_choice $pads $detour $slow_after $fast_after $margin]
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
            estimate_net [[$root findITerm X] getNet]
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
