# Spare flop clocks

set block [ord::get_db_block]

# Follow a clock net back through buffers, inverters and clock gates to its port
proc clock_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set net [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$net eq "NULL"} {
            return ""
        }
        set net [$net getNet]
    }
    return ""
}

# Collect the design flops by clock, and the spare flops by cluster
# A second synchronizer stage takes its first stage's output on both D and SI, and keeps that
# stage just ahead of it, so no spare goes ahead of one. The chained flops are the anchors that
# flow/spare_stitch.tcl puts the spares ahead of.
set design_flops {}
set anchors [dict create core_clk {} reg_clk {}]
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[regexp {^(spare_c[0-9]+)_dff} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster $inst
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $anchors $clock]} {
        utl::error FLW 911 "[$inst getName] is clocked from '$clock', not from core_clk or reg_clk."
    }
    lassign [$inst getLocation] x y
    lappend design_flops [list $x $y $clock [[$inst findITerm SE] getNet]]
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input ne "NULL" && $scan_input ne [[$inst findITerm D] getNet]} {
        dict lappend anchors $clock $inst
    }
}

# Clock each cluster's flops from the registers around it, and enable them with the nearest
# A cluster takes one flop of each clock where design flops of both clocks lie within 24 um,
# and both flops on the one clock present otherwise, so that every register, including those
# of the register interface among the drain's flops, has a spare of its own clock within reach.
# The clocks are picked when the clusters are placed and again before detailed placement,
# because global placement without the ports left register interface flops beside clusters
# that they later moved 69 um from.
set reach [expr {round(24.0 * [$block getDbUnitsPerMicron])}]
set spares {}
set clock_counts [dict create core_clk 0 reg_clk 0]
dict for {cluster flops} $clusters {
    set flops [lsort -dictionary [lmap inst $flops { list [$inst getName] $inst }]]
    set flops [lmap entry $flops { lindex $entry 1 }]
    lassign [[lindex $flops 1] getLocation] center_x center_y
    set found [dict create]
    set enable_net NULL
    set nearest ""
    foreach flop $design_flops {
        lassign $flop x y clock enable
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance <= $reach} {
            dict set found $clock 1
        }
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set enable_net $enable
        }
    }
    if {[dict exists $found core_clk] && [dict exists $found reg_clk]} {
        set clocks {core_clk reg_clk}
    } elseif {[dict exists $found reg_clk]} {
        set clocks {reg_clk reg_clk}
    } else {
        set clocks {core_clk core_clk}
    }
    foreach inst $flops clock $clocks {
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $enable_net
        lappend spares [list $inst $clock]
        dict incr clock_counts $clock
    }
}
utl::info FLW 913 [format "Clocked %d spare flops, %d on core_clk and %d on reg_clk." \
    [llength $spares] [dict get $clock_counts core_clk] [dict get $clock_counts reg_clk]]
