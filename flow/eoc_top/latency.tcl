source [file dirname [info script]]/clock_tree.tcl

# ESTIMATE
# The platform's clock wires read the routed tree of the first pass 0.9 ns
# late. Metal4's values came within 0.2 ns of the extracted arrivals.
set_wire_rc -clock -layer Metal4

# TAPS AND REGISTERS
# The partitions' flops sit their insertion delay behind the pins. The
# trunk or the own registers' branch is padded, whichever is early, so that
# both sets of flops meet at the same mean arrival. The estimate reads the
# trunk's long wires later than the routed ones, so the registers are
# padded 0.2 ns short here and brought up in the ECO on extracted wires.
remove_balancing_buffers
build_partition_trunk
build_northeast_branch
split_clock_fanout
estimate_parasitics -placement
set pins [partition_pin_arrival]
set target [expr {$pins + [partition_insertion]}]
puts [format "partition pins at %.3f ns, own registers at %.3f ns against %.3f ns" $pins [register_arrival] $target]
if {[register_arrival] < $target - 0.3} {
    lassign [register_branch [[[ord::get_db_block] findBTerm clk_core] getNet]] branch loads
    pad_latency $branch $loads register_arrival [expr {$target - 0.2}]
} elseif {[register_arrival] > $target + 0.1} {
    set root_pin [[[ord::get_db_block] findInst clock_trunk_root_1] findITerm A]
    pad_latency [$root_pin getNet] [list $root_pin] \
        {apply {{} { expr {[partition_pin_arrival] + [partition_insertion]} }}} [register_arrival]
}
puts [format "partition pins at %.3f ns %s" [partition_pin_arrival] [join [lmap inst [sorted_insts eoc_partition] {
    format %.3f [block_pin_arrival "[$inst getName]/clk_core"]
}]]]

# BRANCH BALANCE
# The north-east branch and the clk_cfg registers are brought up to the
# mean of the clk_core registers if they come out early. The clk_cfg buffers
# go below the gate, 0.1 ns short, for the ECO to finish.
set registers [register_arrival]
set root_pin [[[ord::get_db_block] findInst clock_east_root] findITerm A]
pad_latency [$root_pin getNet] [list $root_pin] northeast_arrival $registers
set gate_net [[[ord::get_db_block] findInst [cfg_gate]] findITerm GCLK]
set gate_net [$gate_net getNet]
if {[$gate_net getName] ne "clk_cfg"} { error "the clk_cfg gate drives [$gate_net getName]" }
pad_latency $gate_net [loads_of $gate_net] cfg_register_arrival [expr {$registers - 0.1}]
puts [format "clk_core registers at %.3f ns, north-east branch at %.3f ns, clk_cfg registers at %.3f ns" \
    [register_arrival] [northeast_arrival] [cfg_register_arrival]]
