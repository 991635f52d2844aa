# PARTITION SLOTS
# The four copies sit under the row-buffer strip, west to east, 10 um apart.
# The column left east of them, 175 um wide, carries the stream to its pins.
set ::partition_gap 10.08
set ::row_buffer_strip 22.68

proc partition_slot {index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster eoc_partition]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {[$core xMin] / double($dbu) + $index * ($width + $::partition_gap)}]
    set y [expr {[$core yMax] / double($dbu) - $::row_buffer_strip - $height}]
    return [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
