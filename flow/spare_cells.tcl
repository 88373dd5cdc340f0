# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Cluster contents in row order, flops in the middle
# The library has no 2-to-1 multiplexer, so AO22 with a spare inverter stands in for one.
set spare_layout {
    tiehi0 TIEHIx1 nand20 NAND2x1 nand21 NAND2x1 aoi210 AOI21x1 oai210 OAI21x1 ao220 AO22x1
    inv0 INVx2 dff0 SDFHx1 dff1 SDFHx1 inv1 INVx2 buf0 BUFx2 nor20 NOR2x1 nor21 NOR2x1
    xor20 XOR2x1 xnor20 XNOR2x1 tielo0 TIELOx1
}

# Constant inputs of each kind, by the tie that drives them
set spare_ties {
    NAND2x1 {A tiehi0 B tiehi0} AOI21x1 {A1 tiehi0 A2 tiehi0 B tiehi0}
    OAI21x1 {A1 tiehi0 A2 tiehi0 B tiehi0} AO22x1 {A1 tiehi0 A2 tiehi0 B1 tiehi0 B2 tiehi0}
    INVx2 {A tielo0} BUFx2 {A tielo0} NOR2x1 {A tielo0 B tielo0} XOR2x1 {A tielo0 B tielo0}
    XNOR2x1 {A tielo0 B tielo0} SDFHx1 {D tielo0 SI tielo0}
}

# Coverage radius from a sample point to the middle of a cluster's flop pair (um)
# The cells must lie within 20 um of a spare flop. Samples stand 2.16 um apart in x and y, so a
# cell is at most 2.16 um from one, and each flop's centre lies 0.675 um from the pair's middle.
set spare_reach [expr {round(17.1 * $scale)}]
set sample_pitch [expr {round(2.16 * $scale)}]
set halo [expr {round(2.0 * $scale)}]

# Measure the cluster and the middle of its flop pair
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set cluster_width 0
foreach {kind stem} $spare_layout {
    set master [$db findMaster ${stem}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        utl::error FLW 901 "No master ${stem}_ASAP7_75t_R for the spare cells."
    }
    if {$kind eq "dff1"} {
        set pair_middle $cluster_width
    }
    incr cluster_width [$master getWidth]
}

# Collect what the rows may not hold: fixed cells, macros with their halos, hard blockages
set obstacles {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free spans of each row, as {x0 x1} pairs in database units
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    foreach obstacle $obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$oy1 > $y0 && $oy0 < $y1 && $ox1 > [$box xMin] && $ox0 < [$box xMax]} {
            lappend cuts [list $ox0 $ox1]
        }
    }
    set spans {}
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut cut_x0 cut_x1
        if {$cut_x0 > $x} {
            lappend spans [list $x $cut_x0]
        }
        set x [expr {max($x, $cut_x1)}]
    }
    if {$x < [$box xMax]} {
        lappend spans [list $x [$box xMax]]
    }
    dict set row_spans $row $spans
}

# Sample the free row area on a grid of every eighth row
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set samples {}
set sample_grid [dict create]
foreach row [$block getRows] {
    set row_index [expr {([[$row getBBox] yMin] - [$core yMin]) / $row_height}]
    if {$row_index % 8 == 0} {
        set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
        foreach span [dict get $row_spans $row] {
            lassign $span x0 x1
            for {set x [expr {$x0 + $sample_pitch / 2}]} {$x < $x1} {incr x $sample_pitch} {
                set id [llength $samples]
                lappend samples [list $x $y]
                dict lappend sample_grid [list [expr {$x / $sample_pitch}] [expr {$y / $sample_pitch}]] $id
            }
        }
    }
}

# Find legal cluster places on the same grid, each with the samples it reaches
set candidates {}
set covers {}
foreach row [$block getRows] {
    set row_index [expr {([[$row getBBox] yMin] - [$core yMin]) / $row_height}]
    if {$row_index % 8 == 0} {
        set row_box [$row getBBox]
        lassign [$row getOrigin] origin_x origin_y
        foreach span [dict get $row_spans $row] {
            lassign $span x0 x1
            set start [expr {$origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
            for {set x $start} {$x + $cluster_width <= $x1} {incr x [expr {40 * $site_width}]} {
                set center_x [expr {$x + $pair_middle}]
                set center_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
                set reached {}
                set reach_cells [expr {$spare_reach / $sample_pitch + 1}]
                set cell_x [expr {$center_x / $sample_pitch}]
                set cell_y [expr {$center_y / $sample_pitch}]
                for {set i -$reach_cells} {$i <= $reach_cells} {incr i} {
                    for {set j -$reach_cells} {$j <= $reach_cells} {incr j} {
                        set key [list [expr {$cell_x + $i}] [expr {$cell_y + $j}]]
                        if {![dict exists $sample_grid $key]} continue
                        foreach id [dict get $sample_grid $key] {
                            lassign [lindex $samples $id] sx sy
                            if {abs($sx - $center_x) + abs($sy - $center_y) <= $spare_reach} {
                                lappend reached $id
                            }
                        }
                    }
                }
                lappend candidates [list $row $x [$row_box yMin]]
                lappend covers $reached
            }
        }
    }
}
utl::info FLW 902 "Spare cells: [llength $samples] samples of the free rows, [llength $candidates] legal cluster places."

# Choose places greedily, each time the one that reaches the most samples still unreached
set reached_by [lrepeat [llength $samples] {}]
set gains {}
set index 0
foreach reached $covers {
    foreach id $reached {
        lset reached_by $id end+1 $index
    }
    lappend gains [llength $reached]
    incr index
}
set open [llength $samples]
set chosen {}
while {$open > 0} {
    set best -1
    set best_gain 0
    set index 0
    foreach gain $gains {
        if {$gain > $best_gain} {
            set best $index
            set best_gain $gain
        }
        incr index
    }
    if {$best < 0} {
        utl::error FLW 903 "$open samples of the free rows lie beyond every legal cluster place."
    }
    lappend chosen $best

    # Rule out the places that the new cluster overlaps
    lassign [lindex $candidates $best] best_row best_x best_y
    set index 0
    foreach candidate $candidates {
        lassign $candidate row x y
        if {$y == $best_y && abs($x - $best_x) < $cluster_width} {
            lset gains $index -1000000
        }
        incr index
    }

    foreach id [lindex $covers $best] {
        if {[lindex $reached_by $id] eq "done"} continue
        foreach other [lindex $reached_by $id] {
            lset gains $other [expr {[lindex $gains $other] - 1}]
        }
        lset reached_by $id done
        incr open -1
    }
}

# Drop the clusters whose samples all lie within reach of another, latest choices first
set counts [lrepeat [llength $samples] 0]
foreach index $chosen {
    foreach id [lindex $covers $index] {
        lset counts $id [expr {[lindex $counts $id] + 1}]
    }
}
set kept {}
foreach index [lreverse $chosen] {
    set needed 0
    foreach id [lindex $covers $index] {
        if {[lindex $counts $id] < 2} {
            set needed 1
            break
        }
    }
    if {$needed} {
        lappend kept $index
    } else {
        foreach id [lindex $covers $index] {
            lset counts $id [expr {[lindex $counts $id] - 1}]
        }
    }
}
utl::info FLW 905 "Spare cells: [llength $chosen] cluster places chosen, [llength $kept] needed."
set chosen $kept

# Number the clusters from the south-west corner, row by row
set places [lsort -integer -index 2 [lsort -integer -index 1 [lmap index $chosen {
    lindex $candidates $index
}]]]

# Place the clusters and tie their inputs
set cluster 0
set held {}
foreach place $places {
    lassign $place row x
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set prefix [format spare_c%02d $cluster]
    set cells [dict create]
    foreach {kind stem} $spare_layout {
        set master [$db findMaster ${stem}_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set cells $kind $inst
        incr x [$master getWidth]
    }
    foreach tie {tiehi0 tielo0} {
        set net [odb::dbNet_create $block ${prefix}_${tie}_net]
        [[dict get $cells $tie] findITerm [expr {$tie eq "tiehi0" ? "H" : "L"}]] connect $net
    }
    foreach {kind stem} $spare_layout {
        set inst [dict get $cells $kind]
        if {[dict exists $spare_ties $stem]} {
            foreach {pin tie} [dict get $spare_ties $stem] {
                [$inst findITerm $pin] connect [$block findNet ${prefix}_${tie}_net]
            }
        }
        if {$stem ne "SDFHx1"} {
            lappend held $inst
        }
    }
    incr cluster
}
utl::info FLW 904 [format "Placed %d spare clusters of %d cells." $cluster [expr {[llength $spare_layout] / 2}]]

# Clock the spare flops and tie their supplies
# The scan input stays on the tie until the flop joins a chain before detailed placement.
source [file join [file dirname [info script]] spare_clocks.tcl]
global_connect

# Hold the spare gates and ties
# global_connect passes over dont_touch cells, so they are held only once their supplies are
# tied. The flops stay free of dont_touch, since a dont_touch load stops buffering on the
# design net that feeds its scan input (RSZ-3006) and the tree builder cannot connect a
# dont_touch sink (ODB-0370). Only the chain reaches them, and nothing sizes them.
foreach inst $held {
    $inst setDoNotTouch 1
}
