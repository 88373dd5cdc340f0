# Spare cell plan

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source [file join [file dirname [info script]] keepout.tcl]
source [file join [file dirname [info script]] check_common.tcl]
set database $::env(SCD_ODB)
set placement [expr {[info exists ::env(SCD_PLACEMENT)] ? $::env(SCD_PLACEMENT) : "detailed"}]
set reach_limit 20.0
set share_limit 1.0
set flop_limit 64
set halo 2.0

# Kinds of a cluster, their masters and their count in each cluster
set plan {
    dff    SDFHx1_ASAP7_75t_R  2
    inv    INVx2_ASAP7_75t_R   2
    buf    BUFx2_ASAP7_75t_R   1
    nand2  NAND2x1_ASAP7_75t_R 2
    nor2   NOR2x1_ASAP7_75t_R  2
    aoi21  AOI21x1_ASAP7_75t_R 1
    oai21  OAI21x1_ASAP7_75t_R 1
    xor2   XOR2x1_ASAP7_75t_R  1
    xnor2  XNOR2x1_ASAP7_75t_R 1
    ao22   AO22x1_ASAP7_75t_R  1
    tiehi  TIEHIx1_ASAP7_75t_R 1
    tielo  TIELOx1_ASAP7_75t_R 1
}
set cluster_size 0
foreach {kind master count} $plan {
    incr cluster_size $count
}

# Problems by check, with a few examples each
set checks {
    naming "names follow spare_cNN_<kind><i>"
    master "masters are RVT and as planned"
    cluster "clusters are complete and in one row"
    site "spares sit on legal row sites"
    keepout "spares stay out of the keep-out"
    halo "spares stay out of the SRAMs and their halos"
    dont_touch "spare gates and ties are dont_touch"
    ties "inputs tied to the own cluster's ties"
    outputs "gate outputs unconnected"
    enable "SE on the scan-enable network"
    chain "SI and QN in a scan chain"
    clock "CLK on the right ungated clock"
}
set problems [dict create]
foreach {check label} $checks {
    dict set problems $check {}
}

proc problem {check detail} {
    global problems
    set found [dict get $problems $check]
    if {[llength $found] < 5} {
        puts "spare_check: $check: $detail"
    }
    dict lappend problems $check $detail
}

proc um {value} {
    return [expr {$value / $::scale}]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box box_x0 box_y0 box_x1 box_y1
    return [expr {$x1 > $box_x0 && $x0 < $box_x1 && $y1 > $box_y0 && $y0 < $box_y1}]
}

# Follow a net back through buffers, inverters and clock gates to its input port
# Returns the port, the first clock gate passed, the net's driver and the cell that stopped
# the trace, each empty where there is none.
proc trace_back {net} {
    set gate ""
    set driver ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gate $driver ""]
            }
        }
        set output [$net getFirstOutput]
        if {$output eq "NULL"} {
            return [list "" $gate $driver ""]
        }
        set inst [$output getInst]
        if {$driver eq ""} {
            set driver [$inst getName]
        }
        switch -glob -- [[$inst getMaster] getName] {
            ICG* {
                if {$gate eq ""} {
                    set gate [$inst getName]
                }
                set net [[$inst findITerm CLK] getNet]
            }
            BUF* - INV* - HB* {
                set net [[$inst findITerm A] getNet]
            }
            default {
                return [list "" $gate $driver [$inst getName]]
            }
        }
        if {$net eq "NULL"} {
            return [list "" $gate $driver [$inst getName]]
        }
    }
    return [list "" $gate $driver ""]
}

# Net on a tie cell's output, or an empty string
proc tie_net {block name pin} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        return ""
    }
    return [[$inst findITerm $pin] getNet]
}

# Nearest spare flop to a point, searched ring by ring over one of the bucket grids
# Nothing in ring r can lie nearer than r - 1 buckets, which ends the search.
proc nearest_flop {grid x y} {
    upvar #0 $grid buckets
    global bucket ring_limit
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    set best ""
    set best_distance 0
    for {set ring 0} {$ring <= $ring_limit} {incr ring} {
        if {$best ne "" && $best_distance <= ($ring - 1) * $bucket} break
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                if {![info exists buckets($i,$j)]} continue
                foreach flop $buckets($i,$j) {
                    lassign $flop flop_x flop_y name
                    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best $name
                        set best_distance $distance
                    }
                }
            }
        }
    }
    return [list $best $best_distance]
}

# Fold one distance into {largest beyond cell flop}
proc record_distance {measured_name inst flop distance} {
    upvar 1 $measured_name measured
    global limit_dbu
    lassign $measured largest beyond cell nearest
    if {$distance > $limit_dbu} {
        incr beyond
    }
    if {$distance > $largest} {
        set largest $distance
        set cell [$inst getName]
        set nearest $flop
    }
    set measured [list $largest $beyond $cell $nearest]
}

# Report the largest distance to a spare flop against the reach limit
proc report_reach {measured noun figure spare nearest missing} {
    global verdicts reach_limit
    lassign $measured distance beyond cell flop
    if {$distance < 0} {
        lappend verdicts FAIL $missing
        return
    }
    set verdict [expr {$beyond == 0 ? "PASS" : "FAIL"}]
    lappend verdicts $verdict [format "%d %ss lie beyond %.0f um of %s, the farthest %s at %.2f um from %s" \
        $beyond $noun $reach_limit $spare $cell [um $distance] $flop]
    puts [format "spare_check: %-46s %12.2f %28s %s" "largest distance, $figure, um" [um $distance] "at most $reach_limit" $verdict]
    puts [format "spare_check: %-46s %12d %28s %s" "${noun}s beyond the limit" $beyond 0 $verdict]
    puts "spare_check: farthest $noun $cell, $nearest $flop"
}

# Read the database
set block [read_checked_db spare_check $database]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Find the keep-out and the SRAM halos
set keepout [keepout::find $block]
if {[llength $keepout] != 4} {
    puts "spare_check: FAIL no placement blockage at the core's north-east corner, so the keep-out cannot be checked"
    exit 1
}
puts [format "spare_check: keep-out (%.3f %.3f) to (%.3f %.3f)" {*}[lmap value $keepout { um $value }]]
set halo_dbu [expr {round($halo * $scale)}]
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halos [list [$inst getName] [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
        [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]]
}
puts "spare_check: [llength $halos] SRAMs with a $halo um halo"

# Index the rows by their y
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}

# Sort the instances into spares, logic cells and design flops
set spares {}
set logic {}
set design_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set type [$master getType]
    set name [$inst getName]
    if {[string match spare_* $name]} {
        lappend spares $inst
        continue
    }
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
        || [regexp {^(TAPCELL|DECAP|FILLER)} $master_name]} continue
    lappend logic $inst
    if {[string match SDF* $master_name] || [string match DFF* $master_name]} {
        lappend design_flops $inst
    }
}
puts "spare_check: [llength $logic] logic cells, [llength $design_flops] design flops, [llength $spares] spares"
if {[llength $spares] == 0} {
    puts "spare_check: FAIL no spare cells in $database"
    exit 1
}

# Tell the stage from the design flops' clock pins
# Before the tree every ungated design flop sits on a clock port's net; after it none does.
set on_port 0
set on_tree 0
foreach inst $design_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
        incr on_port
    } elseif {[$net getFirstOutput] ne "NULL" && [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
        incr on_tree
    }
}
if {$on_port > 0 && $on_tree == 0} {
    set stage placed
} elseif {$on_port == 0 && $on_tree > 0} {
    set stage tree
} else {
    puts "spare_check: FAIL cannot tell the stage: $on_port design flops on a clock port, $on_tree on clock buffers"
    exit 1
}
puts "spare_check: stage [dict get {placed "placed, before the clock tree" tree "after the clock tree"} $stage]"

# Parse the names into clusters
set kinds [dict create]
foreach {kind master count} $plan {
    dict set kinds $kind [list $master $count]
}
set clusters [dict create]
set spare_kind [dict create]
foreach inst $spares {
    set name [$inst getName]
    set parsed 0
    if {[regexp {^spare_c([0-9][0-9])_([a-z0-9]+)$} $name -> number rest]} {
        dict for {kind entry} $kinds {
            if {[regexp "^${kind}(0|\[1-9\]\[0-9\]*)\$" $rest -> index]} {
                dict lappend clusters $number [list $kind $index $inst]
                dict set spare_kind $inst [list $number $kind]
                set parsed 1
                break
            }
        }
    }
    if {!$parsed} {
        problem naming "$name is not a spare_cNN_<kind><i> name"
    }
}
puts "spare_check: [dict size $clusters] clusters"

# Check masters, completeness, rows and placement
puts "spare_check: checking masters, clusters and placement"
set held_flops 0
dict for {number members} $clusters {
    set indices [dict create]
    set cluster_rows {}
    set boxes {}
    foreach member $members {
        lassign $member kind index inst
        set name [$inst getName]
        dict lappend indices $kind $index
        set master [[$inst getMaster] getName]
        set planned [lindex [dict get $kinds $kind] 0]
        if {$master ne $planned} {
            set vt other
            regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
            problem master "$name is $master ([dict get {R RVT L LVT SL SLVT other "not ASAP7"} $vt]), not $planned"
        }
        # Leave the flops out, which the flow keeps free of dont_touch, because a dont_touch load
        # stops buffering on the net that feeds its scan input (RSZ-3006) and the tree builder
        # cannot connect a dont_touch sink (ODB-0370)
        if {$kind eq "dff"} {
            if {[$inst isDoNotTouch]} {
                incr held_flops
            }
        } elseif {![$inst isDoNotTouch]} {
            problem dont_touch "$name is not dont_touch"
        }

        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        lappend cluster_rows $y0
        lappend boxes [list $x0 $x1 $name]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            problem site "$name is not placed"
            continue
        }
        set legal 0
        if {[info exists rows($y0)]} {
            foreach row $rows($y0) {
                lassign $row row_x0 row_x1 orient site_width
                if {$x0 >= $row_x0 && $x1 <= $row_x1 && ($x0 - $row_x0) % $site_width == 0 && [$inst getOrient] eq $orient} {
                    set legal 1
                }
            }
        }
        if {!$legal} {
            problem site [format "%s at (%.3f %.3f) %s is not on a row site" $name [um $x0] [um $y0] [$inst getOrient]]
        }
        if {[overlaps $keepout $x0 $y0 $x1 $y1]} {
            problem keepout [format "%s at (%.3f %.3f) lies in the keep-out" $name [um $x0] [um $y0]]
        }
        foreach entry $halos {
            lassign $entry sram halo_box
            if {[overlaps $halo_box $x0 $y0 $x1 $y1]} {
                problem halo [format "%s at (%.3f %.3f) lies within %s um of %s" $name [um $x0] [um $y0] $halo $sram]
            }
        }
    }

    foreach {kind master count} $plan {
        set found [expr {[dict exists $indices $kind] ? [lsort -integer [dict get $indices $kind]] : {}}]
        set expected {}
        for {set index 0} {$index < $count} {incr index} {
            lappend expected $index
        }
        if {$found eq {}} {
            problem cluster "cluster $number has no $kind"
        } elseif {$found ne $expected} {
            problem cluster "cluster $number has $kind $found, not $expected"
        }
    }
    set cluster_rows [lsort -unique $cluster_rows]
    if {[llength $cluster_rows] != 1} {
        problem cluster "cluster $number spans [llength $cluster_rows] rows"
        continue
    }
    set previous ""
    foreach box [lsort -integer -index 0 $boxes] {
        if {$previous ne "" && [lindex $box 0] < [lindex $previous 1]} {
            problem site "[lindex $box 2] overlaps [lindex $previous 2]"
        }
        set previous $box
    }
}

puts "spare_check: $held_flops spare flops are dont_touch (reported only)"

# Trace the scan chains from their inputs
puts "spare_check: tracing the scan chains"
set design_clocks [dict create]
set chain_of [dict create]
set chain_clocks [dict create]
set inputs {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        lappend inputs [$bterm getName]
    }
}
set inputs [lsort -dictionary $inputs]
if {[llength $inputs] == 0} {
    problem chain "no scan_in port"
}
foreach port $inputs {
    set net [[$block findBTerm $port] getNet]
    set length 0
    set spares_on 0
    set clocks {}
    set last ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            problem chain "the chain from $port branches or breaks after $length flops ([llength $loads] loads)"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            regsub {^scan_in} $port scan_out expected
            if {$target ne $expected} {
                problem chain "the chain from $port ends on $target"
            }
            if {$last ne "" && [dict exists $spare_kind $last]} {
                problem chain "the chain from $port ends on [$last getName], a spare, which drives $target across the die"
            }
            break
        }
        if {[dict exists $chain_of $target]} {
            problem chain "the chain from $port meets [$target getName] twice"
            break
        }
        dict set chain_of $target $port
        incr length
        set clock_net [[$target findITerm CLK] getNet]
        set root ""
        if {$clock_net ne "NULL"} {
            set root [lindex [trace_back $clock_net] 0]
        }
        if {[dict exists $spare_kind $target]} {
            incr spares_on
        } elseif {$root ne ""} {
            lappend clocks $root
            dict set design_clocks $target $root
        }
        set last $target
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            problem chain "the chain from $port breaks at [$target getName], whose QN is unconnected"
            break
        }
    }
    set clocks [lsort -unique $clocks]
    dict set chain_clocks $port $clocks
    puts "spare_check: chain from $port has $length flops, $spares_on spares, on [expr {$clocks eq {} ? "no clock" : $clocks}]"
}

# Check the connections of every spare
puts "spare_check: checking connections"
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_flops {}
set stitched 0
set unstitched 0
set flop_clocks [dict create]
set flop_leaves [dict create]
dict for {inst entry} $spare_kind {
    lassign $entry number kind
    set name [$inst getName]
    set high_net [tie_net $block spare_c${number}_tiehi0 H]
    set low_net [tie_net $block spare_c${number}_tielo0 L]
    if {$kind in {tiehi tielo}} {
        set net $low_net
        if {$kind eq "tiehi"} {
            set net $high_net
        }
        if {$net eq ""} {
            problem ties "$name drives no net"
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load ne $inst && ![string match spare_c${number}_* [$load getName]]} {
                problem ties "$name also drives [$load getName]/[[$iterm getMTerm] getName]"
            }
        }
        continue
    }
    if {$kind ne "dff"} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || ($net ne $high_net && $net ne $low_net)} {
                    problem ties "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on cluster $number's ties"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    problem outputs "$name/$pin drives [$net getName]"
                }
            }
        }
        continue
    }

    # Flops
    lappend spare_flops $inst
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || $data ne $low_net} {
        problem ties "$name/D is on [expr {$data eq "NULL" ? "no net" : [$data getName]}], not on cluster $number's tielo"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [lindex [trace_back $enable] 0] ne "scan_en"} {
        problem enable "$name/SE is on [expr {$enable eq "NULL" ? "no net" : [$enable getName]}], which scan_en does not drive"
    }

    # Accept a spare flop with SI on its cluster's tielo and QN open at global placement,
    # because the flow stitches the spares into the chains only before detailed placement
    set scan_input [[$inst findITerm SI] getNet]
    set scan_output [[$inst findITerm QN] getNet]
    if {[dict exists $chain_of $inst]} {
        incr stitched
    } elseif {$placement eq "global" && $scan_input eq $low_net && $scan_output eq "NULL"} {
        incr unstitched
    } else {
        problem chain "$name is on no chain from a scan_in port"
    }

    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        problem clock "$name/CLK is unconnected"
        continue
    }
    lassign [trace_back $clock_net] root gate driver stop
    dict set flop_clocks $inst $root
    dict set flop_leaves $inst [list [$clock_net getName] $driver]
    if {$root ni {core_clk reg_clk}} {
        problem clock "$name/CLK on [$clock_net getName] reaches no clock port[expr {$stop ne "" ? " (stops at $stop)" : ""}]"
    } elseif {$gate ne ""} {
        problem clock "$name/CLK on [$clock_net getName] is gated by $gate"
    } elseif {$stage eq "placed" && $driver ne ""} {
        problem clock "$name/CLK is on [$clock_net getName], not on the $root port net before the tree"
    } elseif {$stage eq "tree" && $driver eq ""} {
        problem clock "$name/CLK is on the $root port net, not on a leaf of its tree"
    }
    if {[dict exists $chain_of $inst]} {
        set chain_clock [dict get $chain_clocks [dict get $chain_of $inst]]
        if {[llength $chain_clock] == 1 && $root ne $chain_clock} {
            problem clock "$name is clocked by [expr {$root eq "" ? "nothing" : $root}] on the $chain_clock chain from [dict get $chain_of $inst]"
        }
    }
}

puts "spare_check: $stitched spare flops in the chains, $unstitched not yet stitched"

# Legalize a global placement in memory
# Global placement leaves cells over the SRAMs and across the keep-out's edge, and detailed
# placement moves them out. The spares are FIRM, so they stay where they were checked.
if {$placement eq "global"} {
    puts "spare_check: legalizing the global placement in memory"
    detailed_placement
}

# Measure the distance from every logic cell to the nearest spare flop
puts "spare_check: measuring the distance from [llength $logic] logic cells to [llength $spare_flops] spare flops, and from [dict size $design_clocks] design flops to those on their clock"
set start [clock milliseconds]
set bucket [expr {round($reach_limit * $scale)}]
array set all_flops {}
array set core_clk_flops {}
array set reg_clk_flops {}
set columns [expr {[$core xMax] / $bucket + 1}]
set grid_rows [expr {[$core yMax] / $bucket + 1}]
set ring_limit [expr {max($columns, $grid_rows) + 1}]
foreach inst $spare_flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [expr {$x / $bucket}],[expr {$y / $bucket}]
    lappend all_flops($key) [list $x $y [$inst getName]]
    if {[dict exists $flop_clocks $inst] && [dict get $flop_clocks $inst] in {core_clk reg_clk}} {
        lappend [dict get $flop_clocks $inst]_flops($key) [list $x $y [$inst getName]]
    }
}
set limit_dbu [expr {round($reach_limit * $scale)}]
set cell_reach {-1 0 "" ""}
if {[llength $spare_flops] > 0} {
    foreach inst $logic {
        set box [$inst getBBox]
        lassign [nearest_flop all_flops [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] flop distance
        record_distance cell_reach $inst $flop $distance
    }
}

# Measure the distance from every design flop to the nearest spare flop on its own clock
set flop_reach {-1 0 "" ""}
dict for {inst root} $design_clocks {
    if {$root ni {core_clk reg_clk}} continue
    set box [$inst getBBox]
    lassign [nearest_flop ${root}_flops [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] flop distance
    if {$flop eq ""} {
        set flop "none on $root"
        set distance [expr {1000 * $limit_dbu}]
    }
    record_distance flop_reach $inst $flop $distance
}
puts [format "spare_check: measured in %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# Report by kind and by clock
puts "spare_check:"
puts [format "spare_check: %-6s %-20s %6s %12s" kind master spares "per cluster"]
set kind_count [dict create]
dict for {inst entry} $spare_kind {
    dict incr kind_count [lindex $entry 1]
}
foreach {kind master count} $plan {
    set found [expr {[dict exists $kind_count $kind] ? [dict get $kind_count $kind] : 0}]
    puts [format "spare_check: %-6s %-20s %6d %12d" $kind $master $found $count]
}
puts [format "spare_check: %-6s %-20s %6d %12d" total "" [dict size $spare_kind] $cluster_size]
puts "spare_check:"
set clock_count [dict create core_clk 0 reg_clk 0]
dict for {inst root} $flop_clocks {
    dict incr clock_count [expr {$root eq "" ? "none" : $root}]
}
puts [format "spare_check: %-10s %11s" clock "spare flops"]
dict for {root count} $clock_count {
    puts [format "spare_check: %-10s %11d" $root $count]
}

# Report the figures against their limits
set logic_count [llength $logic]
set spare_count [llength $spares]
set spare_minimum [expr {int(ceil($logic_count * $share_limit / 100.0))}]
set flop_count [llength $spare_flops]
set verdicts {}
puts "spare_check:"
puts [format "spare_check: %-46s %12s %28s %s" figure value limit verdict]
set verdict [expr {$spare_count >= $spare_minimum ? "PASS" : "FAIL"}]
lappend verdicts $verdict "$spare_count spare cells, fewer than $spare_minimum (1% of $logic_count logic cells)"
puts [format "spare_check: %-46s %12d %28s %s" "spare cells" $spare_count "at least $spare_minimum" $verdict]
puts [format "spare_check: %-46s %12.2f %28s" "spare cells, % of logic cells" [expr {100.0 * $spare_count / $logic_count}] "at least $share_limit"]
puts [format "spare_check: %-46s %12d" clusters [dict size $clusters]]
set verdict [expr {$flop_count >= $flop_limit ? "PASS" : "FAIL"}]
lappend verdicts $verdict "$flop_count spare flops, fewer than $flop_limit"
puts [format "spare_check: %-46s %12d %28s %s" "spare flops" $flop_count "at least $flop_limit" $verdict]
report_reach $cell_reach "logic cell" "cell to spare flop" "a spare flop" "nearest spare flop" \
    "no spare flop to measure distances to"
report_reach $flop_reach "design flop" "flop to own-clock spare" "a spare flop on their own clock" "nearest spare flop on its clock" \
    "no design flop on a chain to measure distances from"
puts "spare_check:"
puts [format "spare_check: %-46s %s" convention problems]
foreach {check label} $checks {
    set found [llength [dict get $problems $check]]
    puts [format "spare_check: %-46s %d" $label $found]
    if {$found > 0} {
        lappend verdicts FAIL "$label, $found [expr {$found == 1 ? "problem" : "problems"}]: [lindex [dict get $problems $check] 0]"
    }
}

# Verdict
set failed 0
foreach {verdict reason} $verdicts {
    if {$verdict eq "FAIL"} {
        puts "spare_check: FAIL $reason"
        incr failed
    }
}
if {$failed > 0} {
    exit 1
}
puts "spare_check: PASS $spare_count spares in [dict size $clusters] clusters, $flop_count flops, every logic cell within $reach_limit um of one and every design flop within $reach_limit um of one on its clock"
