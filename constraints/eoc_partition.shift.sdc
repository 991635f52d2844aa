# CLOCK
create_clock -name clk_core -period 50.0 [get_ports clk_core]

# The top's trunk reaches the clk_core pin of every copy within a window of
# its own at each corner (Specification, Clocking), centred on the trunk as
# it reads on that corner's sign-off parasitics. The window's middle is
# carried as source latency, so that one set of constraints serves all four
# copies. The corner is sign-off's, else the own checks', else the only one
# loaded. A session with several corners loaded takes the slow figure, which
# moves no slack because both ends of every path and the ports' reference
# pins carry it alike.
set clk_core_pin_window {slow {1.55 1.75} typ {1.05 1.21} fast {0.68 0.82}}
if {[info exists ::env(SIGNOFF_CORNER)]} {
    set window_corner [lindex [split $::env(SIGNOFF_CORNER) _] 0]
} elseif {[info exists ::env(CHECK_CORNER)]} {
    set window_corner $::env(CHECK_CORNER)
} elseif {[llength [sta::scenes]] == 1} {
    set window_corner [lindex [sta::scenes] 0]
} else {
    set window_corner slow
}
if {![dict exists $clk_core_pin_window $window_corner]} { error "no clock pin window for corner $window_corner" }
set_clock_latency -source [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $clk_core_pin_window $window_corner]] 2.0] \
    [get_clocks clk_core]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The SRAMs' clock pins carry 0.1 ns of hold uncertainty, so that every
# repair step keeps 0.05 ns more at the SRAM inputs, whose hold slack moves
# with the final routes and sign-off's minimum RC. An uncertainty set on a
# pin replaces the clock's for that pin in both checks, so the pins are
# given the clock's setup uncertainty as well.
set sram_clock_pins [get_pins -of_objects \
    [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ *_CLK"]
set_clock_uncertainty -setup 0.22 $sram_clock_pins
set_clock_uncertainty -hold 0.1 $sram_clock_pins
set_max_transition -clock_path 0.4 [all_clocks]

# DESIGN RULES
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_enable]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# SCAN
# scan_in comes from the previous copy's lockup latch, which opens on the
# falling edge at 25 ns.
set_input_delay {*}$outside -max 30.0 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# FUNCTIONAL PORTS
set functional_inputs [get_ports {row_* rec_ready cfg_select cfg_write cfg_address* cfg_wdata* rst_core_n}]
set functional_outputs [get_ports {rec_valid rec_data* rec_last cfg_rdata*}]
set_input_delay {*}$outside -max 10.0 $functional_inputs
set_input_delay {*}$outside -min 0.0 $functional_inputs
set_output_delay {*}$outside -max 10.0 $functional_outputs
set_output_delay {*}$outside -min 0.0 $functional_outputs
