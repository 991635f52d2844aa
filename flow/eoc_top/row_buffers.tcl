source $::env(FLOW_LIB)/pins.tcl
source [file dirname [info script]]/layout.tcl

# ROW PORT BUFFERS
# Every row port gets its buffer right under the pin, in two rows of the
# strip over the partitions, fixed there. Both nets of each row bit are
# left alone by the flow's repairs until the ECO opens the strip again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_bottom [expr {[[$block getCoreArea] yMax] - round($::row_buffer_strip * $dbu)}]
set strip_rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $strip_bottom} { lappend strip_rows $row }
}
set strip_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $strip_rows]
if {[llength $strip_rows] < 3} { error "[llength $strip_rows] rows in the row-buffer strip" }
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set site [[lindex $strip_rows 0] getSite]
set site_width [$site getWidth]
set count 0
foreach index {0 1 2 3} {
    foreach name [row_bus_order row${index}_] {
        set port [$block findBTerm $name]
        set outer [$port getNet]
        set row [lindex $strip_rows [expr {1 + $count % 2}]]
        set x [[$port getBBox] xMin]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        set buffer [odb::dbInst_create $block $buffer_master "row_port_buffer_$count"]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [[$row getBBox] yMin]
        $buffer setPlacementStatus FIRM
        set inner [odb::dbNet_create $block "row_port_net_$count"]
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
        $outer setDoNotTouch 1
        $inner setDoNotTouch 1
        incr count
    }
}
# STRIP BLOCKAGE
# The global placer filled the open strip over partition 3 with the
# stream's output stage, whose wires then crossed the partition. The
# blockage is soft, because the legalizer counts the sites under a hard one
# out of the rows, fixed buffers included.
lassign [partition_slot 3] x0 y0 x1 y1
set blockage [odb::dbBlockage_create $block [[$block getCoreArea] xMin] $strip_bottom [expr {round($x1 * $dbu)}] \
    [[$block getCoreArea] yMax]]
$blockage setSoft

puts "Row port buffers: $count, fixed in the strip"
