# Scan chain stitch

# Place the coordinate output queue first, so that the chains follow its registers
source [file join [file dirname [info script]] coord_queue.tcl]

# Follow a net back through buffers, inverters and clock gates to the port that drives it
proc driving_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set master [[$driver getInst] getMaster]
        switch -glob -- [$master getName] {
            ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
            BUF* - INV* - HB* { set net [[[$driver getInst] findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Flops whose D is driven by the net directly or through buffers and inverters
proc register_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend found {*}[register_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# Order flops up the west half of their strip and back down the east half
proc snake {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Split flops into strips of equal count by x, one for each chain
proc strips {flops count} {
    set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[location $inst] }]]
    set total [llength $by_x]
    set result {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        lappend result [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    }
    return $result
}

# Add the spare cell clusters, whose flops join the chains before detailed placement
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCD_SCAN_CHAINS)
set reg_chain_count $::env(SCD_REG_CHAINS)
set core_chain_count [expr {$chain_count - $reg_chain_count}]

# Sort the scan flops by clock domain
set domain_flops [dict create core_clk {} reg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [driving_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $clock]} {
        utl::error FLW 301 "[$inst getName] is clocked from '$clock', not from core_clk or reg_clk."
    }
    dict lappend domain_flops $clock $inst
}

# Find the reset synchronizers' first stages and the stage that each one feeds
set second_stage [dict create]
foreach clock {core_clk reg_clk} {
    foreach inst [dict get $domain_flops $clock] {
        set port [driving_port [[$inst findITerm D] getNet]]
        if {![string match *rst_n $port]} continue
        set next [register_loads [[$inst findITerm QN] getNet]]
        if {[llength $next] != 1} {
            utl::error FLW 302 "Synchronizer stage [$inst getName] on $port feeds [llength $next] flops, not one."
        }
        dict set second_stage $inst [lindex $next 0]
    }
}
utl::info FLW 303 "Found [dict size $second_stage] synchronizer first stages."

# Order each chain by location
# The spare flops join the chains just before detailed placement (flow/spare_stitch.tcl), once
# the design flops have their places. Stitched here by the global placement without ports, a
# spare drove the flop that followed it, which the next placement pulled up to 82 um away, and
# placement repair then sized the spare up.
set chains {}
foreach strip [strips [dict get $domain_flops core_clk] $core_chain_count] {
    lappend chains [snake $strip]
}
foreach strip [strips [dict get $domain_flops reg_clk] $reg_chain_count] {
    lappend chains [snake $strip]
}

# Move each first stage to just ahead of its own second stage, so that no chain ends on it
dict for {first second} $second_stage {
    set moved {}
    foreach chain $chains {
        set chain [lsearch -all -inline -not -exact $chain $first]
        set at [lsearch -exact $chain $second]
        if {$at >= 0} {
            set chain [linsert $chain $at $first]
        }
        lappend moved $chain
    }
    set chains $moved
}

# Stitch the chains from scan_in to scan_out
set index 0
foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
            [$inst findITerm QN] connect $net
        }
    }

    # Replace the RTL's tie on scan_out with the last flop
    set port [$block findBTerm "scan_out\[$index\]"]
    set tied [$port getNet]
    $port connect $net
    set ties [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $ties] <= 1} {
        foreach iterm $ties {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }

    set first [lindex $chain 0]
    set last [lindex $chain end]
    utl::info FLW 304 [format "Chain %d: %d flops on %s, from %s to %s" $index [llength $chain] \
        [driving_port [[$first findITerm CLK] getNet]] [$first getName] [$last getName]]
    incr index
}
