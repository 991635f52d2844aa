proc fail {message} {
    puts "FAIL: flat timing $::env(FLAT_LABEL): $message"
    exit 1
}

# Every error in the session is a failure, including one inside the SDC.
if {[catch {
    source [file join [file dirname [info script]] flat_load.tcl]

    # SLACK
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded

    # BOUNDARIES
    # Functional crossings are timed in func mode and the scan links in shift
    # mode, where scan_enable is held at 1 and the functional paths stop at
    # the scan muxes. The partition alone has no crossing.
    set copies [get_cells -quiet -filter "ref_name == eoc_partition" *]
    set boundary_lines {}
    set missing {}
    if {$::env(FLAT_TOP) eq "eoc_top"} {
        if {[llength $copies] != 4} { fail "[llength $copies] partition copies in eoc_top" }
        set scan_enable [sta::get_port_pin_error port scan_enable]
        set shift [expr {[sta::pin_sim_logic_value $scan_enable] eq "1"}]
        set boundaries [expr {$shift ? {
            scan {scan_in* scan_out*}
        } : {
            row_bus {row_valid row_beat row_address* row_data*}
            record_stream {rec_valid rec_data* rec_last rec_ready}
            configuration {cfg_select cfg_write cfg_address* cfg_wdata* cfg_rdata*}
        }}]

        foreach {boundary patterns} $boundaries {
            set pins {}
            foreach copy $copies {
                foreach pattern $patterns { lappend pins {*}[get_pins -quiet [get_full_name $copy]/$pattern] }
            }
            if {![llength $pins]} { fail "no $boundary pins on the partition copies" }
            foreach {side check} {max setup min hold} {
                set ends [sta::find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                    -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    lappend boundary_lines [format "BOUNDARY %s %-13s %-5s no path" $::env(FLAT_LABEL) $boundary $check]
                    lappend missing "$boundary $check"
                    continue
                }
                set worst [lindex $ends 0]
                lappend boundary_lines [format "BOUNDARY %s %-13s %-5s slack %7.3f ns from %s to %s" \
                    $::env(FLAT_LABEL) $boundary $check [sta::time_sta_ui [$worst slack]] \
                    [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
            }
        }
    } else {
        lappend boundary_lines "BOUNDARY $::env(FLAT_LABEL) none, $::env(FLAT_TOP) holds no partition copy"
    }
} message]} {
    fail $message
}

puts [join $boundary_lines \n]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e20 || abs($hold) > 1e20} {
    fail "no constrained path (setup $setup, hold $hold)"
}
puts [format "RESULT %s setup %.3f ns hold %.3f ns" $::env(FLAT_LABEL) $setup $hold]
if {$setup < 0 || $hold < 0} { fail [format "negative slack (setup %.3f ns, hold %.3f ns)" $setup $hold] }
if {[llength $missing]} { fail "no path across the boundary: [join $missing {, }]" }
exit 0
