# Every scan flop's enable goes to the scan_enable port. The scan data pins
# stay open until the chains are stitched after global placement.
proc connect_scan_enable {} {
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_enable] getNet]
    set count 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm SCE]
        if {[$pin getNet] eq "NULL"} {
            $pin connect $enable
            incr count
        }
    }
    puts "Scan enable joined to $count flops"
}

proc sorted_by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc signal_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    return $pins
}

# FLOPS KEPT OUT OF SCAN
# The reset synchronizers and the toggle register that drives the clk_cfg
# gate's enable, by name and nothing else. scan_replace takes every flop, so
# these are rebuilt as plain flops under their own names before the scan
# enable is joined.
set ::unscanned_names {*_reset_sync/* u_clock_reset/toggle_q*}

proc unscanned_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        foreach pattern $::unscanned_names {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return [sorted_by_name $found]
}

proc restore_plain_flops {} {
    set block [ord::get_db_block]
    foreach inst [unscanned_flops] {
        set name [$inst getName]
        set scan_master [[$inst getMaster] getName]
        set plain [[ord::get_db] findMaster [string map {sg13g2_sdf sg13g2_df} $scan_master]]
        if {$plain eq "NULL"} { error "no plain twin of $scan_master for $name" }
        set pins [signal_pins $inst]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $plain $name]
        foreach {pin net} $pins {
            if {$pin ni {SCD SCE}} { [$flop findITerm $pin] connect $net }
        }
        puts "Kept out of scan: $name ([$plain getName])"
    }
}

# PORT BUFFERS
# The inner net of a scan port: the net behind its port buffer. A port that
# has no buffer yet gets one, because every switching port needs a buffer.
proc buffer_of {net direction} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        if {$direction eq "input" && [$iterm isInputSignal]} { return $inst }
        if {$direction eq "output" && [$iterm isOutputSignal]} { return $inst }
    }
    return ""
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    $buffer setLocation {*}[port_location $bterm]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc scan_input_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [buffer_of $net input]
    if {$buffer eq ""} {
        set buffer [new_port_buffer $bterm "scan_in_buffer_[regsub -all {\W} $port {}]"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect [odb::dbNet_create $block "${port}_inner"]
    }
    return [[$buffer findITerm X] getNet]
}

# The input pin of the output port's buffer, taken off whatever drove it
# before (a tie cell in the partition, the last partition at the top). The
# former net is returned with it.
proc scan_output_pin {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [buffer_of $net output]
    if {$buffer eq ""} {
        set outer [odb::dbNet_create $block "${port}_outer"]
        $bterm disconnect
        $bterm connect $outer
        set buffer [new_port_buffer $bterm "scan_out_buffer_[regsub -all {\W} $port {}]"]
        [$buffer findITerm X] connect $outer
        [$buffer findITerm A] connect $net
    }
    set pin [$buffer findITerm A]
    set former [$pin getNet]
    $pin disconnect
    return [list $pin $former]
}

# Tie cells and buffers that drive nothing once the scan outputs are taken
# off them, repeated until none is left.
proc idle_cell {inst} {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] &&
        ![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}

proc remove_idle_cells {} {
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![idle_cell $inst]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} { odb::dbNet_destroy $net }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# CHAIN ORDER
# Flops are split by height into one band per chain, equal in count, and
# each band is walked in stripes that alternate in direction.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_order {flops chains stripe start} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set stripe [expr {round($stripe * $dbu)}]
    set rows {}
    foreach inst $flops {
        lassign [centre $inst] x y
        lappend rows [list $inst $x $y]
    }
    set rows [lsort -integer -index 2 $rows]
    set total [llength $rows]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set band [lrange $rows $first $last]
        set bottom [lindex $band 0 2]
        set keyed {}
        foreach row $band {
            lassign $row inst x y
            set level [expr {($y - $bottom) / $stripe}]
            set forward [expr {($level % 2 == 0) == ($start eq "west")}]
            lappend keyed [list $inst $level [expr {$forward ? $x : -$x}]]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        set chain_flops {}
        foreach row $keyed { lappend chain_flops [lindex $row 0] }
        lappend order $chain_flops
    }
    return $order
}

# STITCHING
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

# Joins the flops from head in order and returns the last flop's Q net.
proc stitch_chain {flops head} {
    set net $head
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst Q]
    }
    return $net
}

# A latch that is open while the clock is low holds the last bit for half a
# cycle, so the next chain can be clocked late by up to half a period. It is
# placed at the scan output pin: the long wire from the last flop then has
# half a cycle to spare, and the latch's own output path stays short.
proc lockup_latch {index last data} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    lassign [port_location [$block findBTerm "scan_out\[$index\]"]] x y
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$index]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$index]
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block scan_lockup_high_$index]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    return [output_net $latch Q]
}

proc open_scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
            lappend found $inst
        }
    }
    return [sorted_by_name $found]
}

# Partition: scan_in[i], band i, lockup latch, scan_out[i].
# Top: the last partition's scan_out[i], band i, scan_out[i].
proc stitch_scan_chains {chains stripe start report} {
    set block [ord::get_db_block]
    set order [chain_order [open_scan_flops] $chains $stripe $start]
    set lines {}
    for {set index 0} {$index < $chains} {incr index} {
        set flops [lindex $order $index]
        lassign [scan_output_pin "scan_out\[$index\]"] tail former
        if {$::env(DESIGN_NAME) eq "eoc_partition"} {
            set head [scan_input_net "scan_in\[$index\]"]
            set last [stitch_chain $flops $head]
            $tail connect [lockup_latch $index [lindex $flops end] $last]
            set source "scan_in\[$index\]"
            set latches 1
        } else {
            # Repair buffers between the last partition and the port go, and
            # the top's own segment starts at the partition's pin.
            set head $former
            set driver [driver_of $head]
            while {$driver ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
                set head [[[$driver getInst] findITerm A] getNet]
                set driver [driver_of $head]
            }
            set source [expr {$driver eq "" ? "" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
            if {![string match u_partition* $source]} { error "scan_out\[$index\] is driven by '$source', not a partition" }
            $tail connect [stitch_chain $flops $head]
            set latches 0
        }
        lappend lines [format "chain %d  flops %5d  lockup latches %d  from %s  first %s  last %s" \
            $index [llength $flops] $latches $source [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
    remove_idle_cells
    set open [llength [open_scan_flops]]
    if {$open} { error "$open scan flops are left out of the chains" }

    set file [open $report w]
    puts $file "Scan chains of $::env(DESIGN_NAME), stitched by flow/lib/scan.tcl after global placement"
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
