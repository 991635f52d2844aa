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

# LEAF AND TAP BALANCE
gated_and_free_arrival
balance_leaves
gated_and_free_arrival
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
# The pins are brought to the middle of the partitions' slow window less
# 0.14 ns at the placement estimate, by buffers ahead of the trunk's root.
# Routed, on sign-off's parasitics, the pins came 0.08 to 0.10 ns later
# than this estimate (make_signoff_3). The ECO's clock trim then puts one or
# two buffers behind each tap, whose sizes step the pin by 0.09 to 0.2 ns in
# steps of 5 to 25 ps, since a single buffer's 0.09 ns is wider than the
# band that both corners' windows leave a pin (about 60 ps at the slow
# corner). The own registers hang below the trunk's root and move with it.
# The west taps had a buffer ahead of them to match the east taps at
# nominal RC. On sign-off's parasitics it cost 0.038 ns at the slow corner
# and 0.003 ns at the fast one, and without it the four pins lie within
# 0.06 ns of each other, so it is gone.
set window [slow_pin_window]
set trunk_pin [[[ord::get_db_block] findInst clock_trunk_root_1] findITerm A]
pad_nearest [$trunk_pin getNet] [list $trunk_pin] partition_pin_arrival \
    [expr {([lindex $window 0] + [lindex $window 1]) / 2 - 0.14}]

# REGISTER ROOT
# In top_routed_5 the own registers started at 1.312 ns at the fast corner,
# against the window's 1.28 ns, behind a sg13g2_buf_16 pad ahead of the
# trunk's root (0.04 ns at the fast corner). The register root keeps that
# pad, and the ECO's trim adds more where the fast window needs them.
set root_pin [$::clock_register_root findITerm A]
lassign [$root_pin getAvgXY] found x y
insert_clock_pad [$root_pin getNet] [list $root_pin] clock_pad_[incr ::clock_pad_count] $x $y sg13g2_buf_16
estimate_parasitics -placement
puts [format "partition pins at %s, own registers at %.3f ns" \
    [join [lmap inst [sorted_insts eoc_partition] { format %.3f [block_pin_arrival "[$inst getName]/clk_core"] }]] \
    [register_arrival]]

# CLK_CFG REGISTERS
# The pads below the gate stand close together, while the register tree's
# long wires read later routed than estimated. Aimed 0.13 ns after the
# registers, the clk_cfg registers still came out 0.11 ns before their mean
# at the slow corner and 0.22 ns before it at the fast corner, below the
# fast insertion window (make_signoff_2), since the pads' cell delay shrinks
# more towards the fast corner than the tree's wires do. Aimed 0.25 ns
# after the registers, with the register tree at double spacing, the ECO
# read them at 3.059 ns against the registers' 2.741 ns at the slow corner
# (top_routed_4, sign-off's slow RC). They are aimed 0.18 ns after the
# registers, which put them at 2.991 to 3.003 ns against 2.807 to 2.982 ns
# at the slow corner and at 1.286 ns at the fast one (make_signoff_3).
set registers [expr {[register_arrival] + 0.18}]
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

# WIRES OF THE REGISTER TREE
# Extracted, the band's east arms carried 0.20 fF/um against 0.14 fF/um in
# the west, where fewer signal wires run beside them, and the band's east
# half came out 0.2 ns later at the slow corner (make_signoff_2). The
# register tree's nets above the leaves that span more than 50 um route at
# double spacing on Metal4 and Metal5, which cuts the coupling: the own
# registers then spread 0.20 ns (top_routed_4). The trunk keeps the default
# spacing. At double spacing it came 0.15 ns earlier at the slow corner and
# its arrivals shrank to 0.44 of the slow corner's at the fast corner,
# where the partitions' windows need about 0.5 (top_routed_4). Global
# routing stopped on an edge usage of 65,451 against 3,100 (GRT-0229) with
# the rule at double width as well, and with it on the pads that stand
# stacked below the clk_cfg gate.
create_ndr -name clock_2s -spacing {Metal4:Metal5 *2}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set nets [list [[$::clock_register_root findITerm X] getNet]]
set spaced_nets 0
for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [loads_of $net] {
        set load [$iterm getInst]
        if {[is_buffer $load] && ![string match clock_leaf_* [$load getName]]} {
            lappend nets [[$load findITerm X] getNet]
        }
    }
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] < 50 * $dbu} continue
    assign_ndr -ndr clock_2s -net [$net getName]
    incr spaced_nets
}
puts "Register tree nets at double spacing: $spaced_nets"

# EAST TAP FEED
# Extracted, the east arm's net to partitions 2 and 3 carried 0.229 pF
# against the west's 0.138 pF over the same 1.1 mm, since it runs beside
# the record streams, and put their pins 0.05 to 0.08 ns after the west
# ones at the slow corner (top_routed_7f). It routes at double spacing. With
# both tap feeds spaced, the nets carried 0.148 and 0.122 pF and every pin
# came 0.06 ns earlier, too early for one pad and too late for two
# (top_routed_8b).
set root_x [lindex [[[ord::get_db_block] findInst clock_trunk_root_1] getLocation] 0]
set spaced_feeds 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trunk_tap*_1 [$inst getName]]} continue
    if {[lindex [$inst getLocation] 0] < $root_x} continue
    set net [input_net $inst]
    if {[$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr clock_2s -net [$net getName]
    incr spaced_feeds
}
if {$spaced_feeds != 1} { error "$spaced_feeds east tap feeds at double spacing, not 1" }
puts "East tap feed at double spacing"
