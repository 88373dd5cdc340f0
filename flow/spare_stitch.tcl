# Spare flop stitch

# Clock the spare flops again from the registers' places
source [file join [file dirname [info script]] spare_clocks.tcl]

# Put each spare flop into the chain just ahead of the nearest design flop of its clock
# The spare then drives a short scan hop and never ends a chain. The two flops of a cluster go
# ahead of the same design flop when they share a clock, one after the other.
set longest 0
foreach entry $spares {
    lassign $entry spare clock
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    set best_distance 0
    foreach inst [dict get $anchors $clock] {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set longest [expr {max($longest, $best_distance)}]
    set scan_output [odb::dbNet_create $block "[$spare getName]__scan_qn"]
    [$spare findITerm SI] connect [[$best findITerm SI] getNet]
    [$spare findITerm QN] connect $scan_output
    [$best findITerm SI] connect $scan_output
}
utl::info FLW 912 [format "Stitched %d spare flops, each at most %.1f um from the flop it feeds." \
    [llength $spares] [expr {$longest / double([$block getDbUnitsPerMicron])}]]
