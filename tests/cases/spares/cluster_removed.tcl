# Spare cluster taken out where no other cluster covers its cells

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round(20.0 * $scale)}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance from a point to the nearest flop and to the nearest one of another cluster
proc nearest_two {x y flops} {
    set first ""
    set first_distance 0
    set second_distance -1
    foreach flop $flops {
        lassign $flop cluster flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$first eq "" || $distance < $first_distance} {
            if {$first ne "" && $first ne $cluster} {
                set second_distance $first_distance
            }
            set first $cluster
            set first_distance $distance
        } elseif {$cluster ne $first && ($second_distance < 0 || $distance < $second_distance)} {
            set second_distance $distance
        }
    }
    return [list $first $first_distance $second_distance]
}

# Collect the spare flops and the logic cells
set flops {}
set logic {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^spare_c([0-9][0-9])_dff[0-9]+$} $name -> cluster]} {
        lappend flops [list $cluster {*}[centre $inst]]
    } elseif {![string match spare_* $name] && ![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}
              && ![regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
        lappend logic $inst
    }
}
if {[llength $flops] == 0} {
    error "no spare flops in $::env(SCD_PLACED_IN)"
}

# Choose the cluster that leaves the most cells beyond 20 um of every other cluster
# A count is safer than the single farthest cell, because the check legalizes a global
# placement first and may move that cell.
set uncovered [dict create]
set farthest [dict create]
foreach inst $logic {
    lassign [nearest_two {*}[centre $inst] $flops] cluster distance other
    if {$other > $reach} {
        dict incr uncovered $cluster
        if {![dict exists $farthest $cluster] || $other > [lindex [dict get $farthest $cluster] 1]} {
            dict set farthest $cluster [list [$inst getName] $other]
        }
    }
}
if {[dict size $uncovered] == 0} {
    error "every cluster is covered by its neighbours within 20 um"
}
set chosen [lindex [lsort -stride 2 -index 1 -integer -decreasing $uncovered] 0]
lassign [dict get $farthest $chosen] chosen_cell chosen_distance

# Join each removed flop's scan neighbours, if it is stitched
# A dont_touch spare would refuse these changes, so the mark is lifted around them.
foreach inst [$block getInsts] {
    if {![string match spare_c${chosen}_dff* [$inst getName]]} continue
    set input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load ne $inst} {
            set kept [$load isDoNotTouch]
            $load setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            $load setDoNotTouch $kept
        }
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
}

# Remove the cluster with its tie nets
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_c${chosen}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    incr removed
}
puts [format "cluster_removed: removed cluster %s (%d cells), which leaves %d cells beyond 20 um, %s at %.2f um" \
    $chosen $removed [dict get $uncovered $chosen] $chosen_cell [expr {$chosen_distance / $scale}]]
write_db $::env(SCD_PLACED_OUT)
