# READ REGISTERS AT THE SRAM PINS
# The two-port SRAMs' read data is registered at their output pins (design
# review DR6; Specification, Floorplan). The timing-driven global placer put
# the read_data flops up to 1.2 mm from the pins, towards the stream output
# in the east column, so the SRAM's 5.62 ns clock-to-output was followed by
# the whole wire in one cycle (the top's worst setup path, make_signoff_3),
# and the B_DOUT nets carried that wire's load up to the pins' 64 fF limit
# (64.36 fF at B_DOUT[16], make_signoff_5). Here each flop behind a B_DOUT
# pin, with any buffer that the placer put between them, moves to that pin,
# just above the SRAM's pin edge, so that the long wire follows the flop's
# clock-to-output instead. Detailed placement then legalizes them.
#
# Sourced after global placement, ahead of scan stitching, so that the
# chains take the flops where they now stand.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(3.78 * $dbu)}]

proc read_register_cells {net} {
    # The cells from a B_DOUT net to its flop: buffers on the way, then the
    # flop. Anything else behind the pin stops the stage.
    set cells {}
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            error "read register: net [$net getName] has [llength $loads] loads, expected one"
        }
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        lappend cells $inst
        if {[$master isSequential]} { return $cells }
        if {![string match sg13g2_buf_* [$master getName]]} {
            error "read register: [$inst getName] ([$master getName]) stands between a B_DOUT pin and its flop"
        }
        set net [[$inst findITerm X] getNet]
    }
}

set moved_flops 0
set moved_buffers 0
foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$sram getMaster] getName]]} continue
    # The SRAMs are mirrored (MX), so their pin edge is the top one.
    set edge [[$sram getBBox] yMax]
    foreach iterm [$sram getITerms] {
        if {![string match B_DOUT* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "read register: [$sram getName]/[[$iterm getMTerm] getName] is unconnected" }
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "read register: no location for [$sram getName]/[[$iterm getMTerm] getName]" }
        foreach inst [read_register_cells $net] {
            set width [[$inst getMaster] getWidth]
            $inst setLocation [expr {$x - $width / 2}] [expr {$edge + $row_height}]
            if {[[$inst getMaster] isSequential]} { incr moved_flops } else { incr moved_buffers }
        }
    }
}
if {$moved_flops != 64} { error "read register: moved $moved_flops flops, expected 64" }
puts "Read registers at the SRAM pins: $moved_flops flops, $moved_buffers buffers moved"
