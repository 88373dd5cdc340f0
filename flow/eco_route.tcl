# Detailed routing of the ECO stage

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
set eco_results $::env(SCD_ECO_RESULTS)
set eco_reports $::env(SCD_ECO_REPORTS)
set round $::env(SCD_ECO_ROUND)

read_db $eco_results/6_0_eco_${round}_grt.odb
# The routing layers come from the global-routing settings.
source $::env(FASTROUTE_TCL)

# Take the wires off the nets of every pin that an earlier attempt found without an access
# point, and route them again globally
# The router can stop with DRT-1231 on an untouched pin whose access points the wires around
# it now cover (seen on a scan enable pin beside the hash column). Routed from scratch, the
# net reaches the pin.
set stuck_file $eco_reports/6_0_eco_${round}_stuck_pins.txt
if {[file exists $stuck_file]} {
    set block [ord::get_db_block]
    set nets [dict create]
    set input [open $stuck_file]
    foreach pin [split [string trim [read $input]] "\n"] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 811 "No instance for the pin $pin named by the router."
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    close $input
    global_route -start_incremental
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    utl::info FLW 812 "Rerouting [dict size $nets] nets of pins that the router could not reach."
}

# Close the rail edge of the keep-out to signal wires while the ECO routes
# The floorplan starts the M1 and M2 obstructions half a row above the keep-out's south edge,
# for the rail there. Between the rail and those obstructions, M2 tracks stay free, and the
# router runs wires on them and drops to M3 through vias whose M3 enclosure ends inside the
# M3 obstruction: run 10's detailed route left two such shorts (net4913, net4919), and its ECO
# route, which routed both nets again, left them after all 64 iterations. Block that strip on
# M1 and M2 from the rail's top edge during the route, and take the blockage off afterwards,
# so that the database keeps the floorplan's obstructions.
set block [ord::get_db_block]
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name in {M2 M3}} {
        dict set keepout $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![dict exists $keepout M2] || ![dict exists $keepout M3]} {
    utl::error FLW 816 "The keep-out's M2 or M3 obstruction is missing from the database."
}
lassign [dict get $keepout M3] edge_x0 edge_y0 edge_x1
set strip_y1 [lindex [dict get $keepout M2] 1]
set rail_top ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M2"} continue
            if {[$sbox yMin] <= $edge_y0 && [$sbox yMax] >= $edge_y0 && [$sbox xMax] > $edge_x0} {
                set rail_top [expr {$rail_top eq "" ? [$sbox yMax] : max($rail_top, [$sbox yMax])}]
            }
        }
    }
}
if {$rail_top eq "" || $rail_top >= $strip_y1} {
    utl::error FLW 817 "No M2 rail on the keep-out's south edge below its M2 obstruction."
}
set strip {}
foreach name {M1 M2} {
    lappend strip [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] \
        $edge_x0 $rail_top $edge_x1 $strip_y1]
}
utl::info FLW 818 [format "Blocked M1 and M2 from %.3f to %.3f um above the keep-out's south edge for the route." \
    [expr {$rail_top / 1000.0}] [expr {$strip_y1 / 1000.0}]]

detailed_route -output_drc $eco_reports/6_0_eco_${round}_drc.rpt -verbose 1

foreach obstruction $strip {
    odb::dbObstruction_destroy $obstruction
}

# Fill and tie the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the round's routed database, which the make rule extracts and times
write_db $eco_results/6_0_eco_${round}_route.odb
