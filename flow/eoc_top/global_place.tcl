source $::env(FLOW_LIB)/clock.tcl

# READ REGISTERS AT THE SRAM PINS
# The two-port SRAMs' read data is registered at their output pins (review
# finding DR6). Left to the placer, the registers of read_data stood up to
# 1,183 um from the SRAM of their bit, beside the stream output that reads
# them, and the SRAM's 5.62 ns clock-to-output then met 0.68 ns of buffered
# wire on the way (make_signoff_3, +0.226 ns). Each register is moved next
# to the B_DOUT pin that drives it, in the rows above the SRAM's pin edge,
# before the scan chains are stitched by location and detailed placement
# legalizes it. The long wire then lies behind the register, which has the
# whole cycle for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
set removed 0
foreach sram [sorted_insts RM_IHPSG13_2P_*] {
    set box [$sram getBBox]
    foreach iterm [$sram getITerms] {
        if {![string match {B_DOUT*} [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { error "[$sram getName]/[[$iterm getMTerm] getName] is not connected" }
        # Timing-driven placement may have buffered the wire to the register
        # already: the chain is taken out, and the register reads the pin.
        set chain {}
        set register NULL
        set here $net
        while {$register eq "NULL"} {
            set loads [loads_of $here]
            if {[llength $loads] != 1} {
                error "[$sram getName]/[[$iterm getMTerm] getName]: [llength $loads] loads on [$here getName], not 1"
            }
            set load [lindex $loads 0]
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
                set register $inst
            } elseif {[is_buffer $inst]} {
                lappend chain $inst
                set here [[$inst findITerm X] getNet]
            } else {
                error "[$sram getName]/[[$iterm getMTerm] getName] reaches [$inst getName], neither register nor buffer"
            }
        }
        if {[llength $chain]} {
            set d [$register findITerm D]
            $d disconnect
            $d connect $net
            foreach buffer $chain {
                set output [[$buffer findITerm X] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed
            }
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} { error "no shape for [$sram getName]/[[$iterm getMTerm] getName]" }
        # The pins face the band: the registers go one row beyond that edge.
        if {abs($y - [$box yMax]) < abs($y - [$box yMin])} {
            set y [expr {[$box yMax] + $row_height}]
        } else {
            set y [expr {[$box yMin] - 2 * $row_height}]
        }
        set width [[$register getMaster] getWidth]
        $register setLocation [expr {$x - $width / 2}] $y
        incr moved
    }
}
if {$moved != 64} { error "$moved read registers moved to the SRAM pins, not 64" }
puts "Read registers moved to the SRAM pins: $moved, buffers taken out of their inputs: $removed"

source $::env(FLOW_LIB)/global_place.tcl
