source [file dirname [info script]]/clock_tree.tcl

# ESTIMATE
# The platform's clock wires read the routed tree of the first pass 0.9 ns
# late. Metal4's values came within 0.2 ns of the extracted arrivals.
set_wire_rc -clock -layer Metal4

# TRUNK AND REGISTER TREE
# The SRAM clock pins are taken off again while the register tree is
# rebuilt, and hung one level above its leaves afterwards.
detach_sram_clocks
build_partition_trunk
build_register_tree
split_clock_fanout
hang_sram_clocks branch
estimate_parasitics -placement

# TAP BALANCE
balance_taps

# REGISTERS AGAINST PARTITION FLOPS
# The own registers are brought to the mean arrival of the partitions'
# flops by buffers ahead of the register root. If they come out late, the
# trunk is padded instead.
set target [expr {[partition_pin_arrival] + [partition_insertion]}]
puts [format "partition flops at %.3f ns, own registers at %.3f ns" $target [register_arrival]]
set root_pin [$::clock_register_root findITerm A]
if {[register_arrival] < $target - 0.06} {
    pad_nearest [$root_pin getNet] [list $root_pin] register_arrival $target
} elseif {[register_arrival] > $target + 0.06} {
    set trunk_pin [[[ord::get_db_block] findInst clock_trunk_root_1] findITerm A]
    pad_nearest [$trunk_pin getNet] [list $trunk_pin] \
        {apply {{} { expr {[partition_pin_arrival] + [partition_insertion]} }}} [register_arrival]
}

# TRUNK TO ITS WINDOW
# The pins are brought to the middle of the partitions' slow window by
# buffers ahead of the trunk's root, less the 0.14 ns that routing on
# Metal4 and up added to the estimate (1.70 to 1.84 ns in top_routed_3).
# The own registers hang below the trunk's root and move with the pins.
set window [slow_pin_window]
set trunk_pin [[[ord::get_db_block] findInst clock_trunk_root_1] findITerm A]
pad_nearest [$trunk_pin getNet] [list $trunk_pin] partition_pin_arrival \
    [expr {([lindex $window 0] + [lindex $window 1]) / 2 - 0.14}]

# CLK_CFG REGISTERS
# The pads below the gate stand close together, while the register tree's
# long wires read 0.13 ns later routed than estimated (3.04 to 3.17 ns in
# top_routed_3). The clk_cfg registers are aimed that much later, or they
# came out 0.18 ns early.
set registers [expr {[register_arrival] + 0.13}]
set gate_net [[[[ord::get_db_block] findInst [cfg_gate]] findITerm GCLK] getNet]
if {[$gate_net getName] ne "clk_cfg"} { error "the clk_cfg gate drives [$gate_net getName]" }
pad_latency $gate_net [loads_of $gate_net] cfg_register_arrival $registers

# The pads below the gate stand on one spot until legalization spreads
# them, which made the clk_cfg registers 0.19 ns late over 24 pads. They
# are legalized here, and taken out one at a time while the registers are
# more than half a pad late.
detailed_placement
estimate_parasitics -placement
while {[cfg_register_arrival] > $registers + 0.06} {
    set pad [lindex [loads_of $gate_net] 0]
    if {![string match clock_pad_* [[$pad getInst] getName]]} break
    remove_clock_pad [$pad getInst]
    estimate_parasitics -placement
}
puts [format "partition pins at %s, partition flops at %.3f ns, clk_core registers at %.3f ns, clk_cfg registers at %.3f ns" \
    [join [lmap inst [sorted_insts eoc_partition] { format %.3f [block_pin_arrival "[$inst getName]/clk_core"] }]] \
    [expr {[partition_pin_arrival] + [partition_insertion]}] [register_arrival] [cfg_register_arrival]]
