# Run with GOOD_ODB set to a placed partition and CASE_ODB to the output.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# GATE-ENABLE FLOP KEPT OUT OF SCAN
# The flop that drives a clock gate's enable through buffers only is rebuilt
# as a plain flop that drives the enable directly, as the floorplan left it
# when flops were kept out of scan by connection rather than by name.
proc enable_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[string match sg13g2_sdf* $master]} { return $driver }
            if {![string match sg13g2_buf_* $master]} { return "" }
            set net [[$driver findITerm A] getNet]
        }
    }
    return ""
}

set gate ""
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        set gate [enable_flop [[$inst findITerm GATE] getNet]]
        set clock_gate $inst
    }
    if {$gate ne ""} break
}
if {$gate eq ""} { error "no scan flop drives a clock gate's enable through buffers only" }

set name [$gate getName]
set plain [[ord::get_db] findMaster [string map {sg13g2_sdf sg13g2_df} [[$gate getMaster] getName]]]
set location [$gate getLocation]
set pins {}
foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
}
odb::dbInst_destroy $gate
set flop [odb::dbInst_create $block $plain $name]
$flop setLocation {*}$location
$flop setPlacementStatus PLACED
foreach {pin net} $pins {
    if {$pin ni {SCD SCE}} { [$flop findITerm $pin] connect $net }
}
set enable [$clock_gate findITerm GATE]
$enable disconnect
$enable connect [[$flop findITerm Q] getNet]
puts "Plain flop: $name, driving [$clock_gate getName]/GATE"

write_db $::env(CASE_ODB)
