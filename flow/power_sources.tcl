# Bump feed points for static IR drop

# The integrator's bumps are 16 um pads on a 43.2 um lattice for each rail, four times the M9
# strap pitch of one rail. Each pad is centered on an M9 strap of its own rail, on every fourth
# strap counted from the west, and the feed points lie on that strap's centerline under the pad
# every 2 um. The VSS rows sit half a lattice step north of the VDD rows.
set pad 16.0
set lattice 43.2
set step 2.0

read_db $::env(SCD_PLACED_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_y0 [expr {[$die yMin] / $scale}]
set die_y1 [expr {[$die yMax] / $scale}]

set output [open $::env(SCD_SOURCES_OUT) w]
foreach net {VDD VSS} shift {0.0 0.5} {
    # Collect the rail's M9 straps
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] \
                [expr {[$box yMin] / $scale}] [expr {[$box yMax] / $scale}]]
        }
    }
    set straps [lsort -real -index 0 $straps]

    # Put a pad on the straps one lattice step apart, and one lattice step apart along each
    set points {}
    set pads 0
    set first [lindex $straps 0 0]
    foreach strap $straps {
        lassign $strap x low high
        set steps [expr {($x - $first) / $lattice}]
        if {abs($steps - round($steps)) > 0.001} continue
        for {set center [expr {$die_y0 + $lattice * (0.5 + $shift)}]} {$center < $die_y1} {set center [expr {$center + $lattice}]} {
            incr pads
            for {set y [expr {$center - $pad / 2 + $step / 2}]} {$y < $center + $pad / 2} {set y [expr {$y + $step}]} {
                if {$y > $low && $y < $high} {
                    lappend points [format {["M9", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $output "sources.$net = \[[join $points {, }]\]"
    utl::info FLW 501 "$net: $pads pads on [llength $straps] M9 straps, [llength $points] feed points."
}
close $output
