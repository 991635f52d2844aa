source [file dirname [info script]]/layout.tcl

# GAPS
# The rows left between two partitions are 5 um wide, and no supply stripe
# can reach them there, so they are taken out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap_rows 0
foreach index {0 1 2} {
    lassign [partition_slot $index] x0 y0 x1 y1
    lassign [partition_slot [expr {$index + 1}]] next_x0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] < round($x1 * $dbu) || [$box xMax] > round($next_x0 * $dbu)} continue
        if {[$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu)} continue
        odb::dbRow_destroy $row
        incr gap_rows
    }
}
if {!$gap_rows} { error "no rows found between the partitions" }
puts "Rows taken out between the partitions: $gap_rows"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails in the band and the strip, TopMetal1 stripes wherever no partition
# is, and TopMetal2 straps across the whole die. The straps are 10 um wide,
# so they keep at least 5 um apart (TM2.bR); at this pitch they stand 40 um
# apart.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 68.4 -offset 17.1
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 100.0 -offset 20.0

# The TopMetal1 stubs over the row-buffer strip are only 16 um long, so the
# strip gets its own pair of narrow straps across them.
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 3.0 -pitch 2000.0 -offset 1299.66
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their TopMetal1 stripes are their supply pins, joined to the straps above.
define_pdn_grid -macro -name partition -cells eoc_partition -orient R0 -voltage_domains CORE \
    -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# OUTPUT FIFO SRAMS
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -macro -name sram -cells [lsort -unique $sram_masters] -orient MX -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 33.6 -offset 8.4
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
