proc fail {message} {
    puts "FAIL: worst paths $::env(PATHS_LABEL): $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing $path" }
    return $path
}

# The run's session reads SPEF names with the divider of the file's header.
proc read_run_spef {spef} {
    set file [open $spef]
    set divider ""
    for {set count 0} {$count < 100 && [gets $file line] >= 0} {incr count} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    }
    close $file
    if {$divider eq ""} { fail "no DIVIDER in $spef" }
    sta::set_path_divider $divider
    read_spef $spef
    sta::set_path_divider /
}

if {[catch {
    set run $::env(PATHS_RUN)
    set side $::env(PATHS_SIDE)

    # RUN SETTINGS
    # Only the layout, Liberty and SPEF settings of the run's own script are
    # evaluated, in a safe interpreter.
    set settings [interp create -safe]
    $settings eval {namespace eval ::so {}}
    set file [open [need $run/sta.tcl]]
    foreach line [split [read $file] \n] {
        if {[regexp {^set ::so::(odb|libs|spef) } $line]} { $settings eval $line }
    }
    close $file
    foreach name {odb libs spef} {
        if {![$settings eval [list info exists ::so::$name]]} { fail "no ::so::$name in $run/sta.tcl" }
        set $name [$settings eval [list set ::so::$name]]
    }
    interp delete $settings
    if {$spef eq ""} { fail "the run timed $odb without parasitics" }

    # LIBRARIES AND LAYOUT
    suppress_message STA 1212
    foreach liberty $libs { read_liberty [need $liberty] }
    read_db [need $odb]

    # PARASITICS AND CONSTRAINTS
    # effective.sdc is the run's constraints as the timer held them, written
    # in ns and fF, so the same units are set before it is read. The SPEF is
    # read again afterwards because a load set in the SDC is timed wrongly
    # until then.
    read_run_spef [need $spef]
    set ::clock_tree_built 1
    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc [need $run/effective.sdc]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_run_spef $spef

    # WORST SLACK
    puts [format "WORST max %.6f min %.6f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # PATHS
    set file [open [need $::env(PATHS_ENDPOINTS)]]
    set endpoints [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
    if {![llength $endpoints]} { fail "no endpoint in $::env(PATHS_ENDPOINTS)" }
    foreach name $endpoints {
        set pin [sta::get_port_pin_error endpoint $name]
        puts "PATH BEGIN $name"
        report_checks -path_delay $side -to $pin -format full_clock_expanded \
            -fields {input_pin fanout cap slew} -digits 4
        puts "PATH JSON"
        report_checks -path_delay $side -to $pin -format json
        puts "PATH END"
    }
} message]} {
    fail $message
}
puts "PATHS DONE"
exit 0
