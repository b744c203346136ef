# POWER FEED POINTS
# The chip feeds the block from its TopMetal2 straps, which run east-west across the block and
# drop vias onto every TopMetal1 strap of their net. We take each net's TopMetal2 straps at a
# pitch of 100 um (VDD and VSS offset by half a pitch) and write one feed point for every
# crossing, for the static drop analysis of the sign-off.
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch 100.0
set offsets {VDD 25.0 VSS 75.0}

set out [open $::env(SOURCES_TOML) w]
puts $out "# Feed points at the assumed TopMetal2 crossings; written by flow/power_sources.tcl"
puts $out "# from the routed database. Do not edit: run make power-sources."
puts $out "\[power\]"
foreach {name offset} $offsets {
    set points {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
            if {[$box getDY] < [$box getDX]} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set low [expr {[$box yMin] / double($dbu)}]
            set high [expr {[$box yMax] / double($dbu)}]
            for {set y [expr {$offset + $pitch * ceil(($low - $offset) / $pitch)}]} {$y <= $high} {set y [expr {$y + $pitch}]} {
                lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
            }
        }
    }
    if {[llength $points] == 0} {
        error "no TopMetal1 strap found on $name"
    }
    puts $out "sources.$name = \[\n    [join $points ",\n    "]\n\]"
    puts "power sources: [llength $points] feed points on $name"
}
close $out
