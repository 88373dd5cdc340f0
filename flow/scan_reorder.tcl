# Scan chain reorder along the clock tree

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# Scan inputs and scan output ports that a net reaches through buffers and inverters, each
# with the pin or port on the net itself that leads there and the cells passed on the way
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $bterm {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $iterm {}]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach load [scan_loads [[$inst findITerm Y] getNet]] {
                lassign $load kind target hop cells
                lappend found [list $kind $target $iterm [linsert $cells 0 $inst]]
            }
        }
    }
    return $found
}

# Follow a clock net back through buffers, inverters and clock gates to its input port
proc clock_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - INV* - HB* - CKINV* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# The pin or port where the scan-only path from a chain's last flop to its scan output starts
# Repair can buffer the last flop's output for functional loads and the scan output
# together, and moving that buffer moved them all: run 8's restitch hung place5828, which
# carries u_drain.feed_pair[1] to the drain's lanes, on another flop. The entry is the input
# of the first cell from which every net up to the port has one sink, or the port itself.
proc single_sink {net} {
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
    }
    return [expr {$sinks == 1}]
}

proc scan_entry {cells port} {
    set entry $port
    foreach cell [lreverse $cells] {
        set output [[$cell findITerm Y] getNet]
        if {$output eq "NULL" || ![single_sink $output]} break
        set entry [$cell findITerm A]
    }
    return $entry
}

# Source of every functional input through buffers and inverters, to show that the restitch
# moved none
proc input_sources {block} {
    set sources [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set inverted 0
            set source ""
            for {set depth 0} {$depth < 64} {incr depth} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} {
                    set source [lmap bterm [$net getBTerms] { $bterm getName }]
                    break
                }
                set driving [$driver getInst]
                set master [[$driving getMaster] getName]
                if {![regexp {^(BUF|INV|HB)} $master]} {
                    set source "[$driving getName]/[[$driver getMTerm] getName]"
                    break
                }
                if {[string match INV* $master]} { set inverted [expr {!$inverted}] }
                set net [[$driving findITerm A] getNet]
                if {$net eq "NULL"} break
            }
            dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [list $source $inverted]
        }
    }
    return $sources
}

# Inputs on the path from a chain's tail entry to its scan output port
proc port_path {iterm} {
    set inst [$iterm getInst]
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} { return {} }
    if {[llength [$output getBTerms]] > 0} {
        return [list "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    foreach load [$output getITerms] {
        if {![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} continue
        set rest [port_path $load]
        if {[llength $rest] > 0} {
            return [linsert $rest 0 "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return {}
}

# Trace the chains that the placement stitch made
set chain_count $::env(SCD_SCAN_CHAINS)
set chains {}
set scan_cells {}
for {set index 0} {$index < $chain_count} {incr index} {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set net $head
    set flops {}
    set tail ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            utl::error FLW 901 "Chain $index branches or breaks after [llength $flops] flops."
        }
        lassign [lindex $loads 0] kind target hop cells
        lappend scan_cells {*}$cells
        if {$kind eq "port"} {
            if {[$target getName] ne "scan_out\[$index\]"} {
                utl::error FLW 902 "Chain $index ends on [$target getName]."
            }
            set tail [scan_entry $cells $target]
            break
        }
        if {[llength $flops] == 0} {
            set head [[$target findITerm SI] getNet]
        }
        lappend flops $target
        set net [[$target findITerm QN] getNet]
    }
    set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
    lappend chains [list $clock $head $tail $flops]
}

# Find the reset synchronizers' first stages, each to stay just ahead of its second stage
proc register_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[register_loads [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc data_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set leader [dict create]
foreach chain $chains {
    foreach inst [lindex $chain 3] {
        if {![string match *rst_n [data_port [[$inst findITerm D] getNet]]]} continue
        set next [register_loads [[$inst findITerm QN] getNet]]
        if {[llength $next] != 1} {
            utl::error FLW 903 "Synchronizer stage [$inst getName] feeds [llength $next] flops, not one."
        }
        dict set leader [lindex $next 0] $inst
    }
}

# Take each flop's fast-corner clock latency from the timer
set latency [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        dict set latency [[sta::sta_to_db_inst [$pin instance]] getName] [dict get $corners fast]
    }
}

# Build the tree below each clock port
# A tree stops at a clock gate, whose output starts a tree of its own. Each tree net keeps
# the flops that it clocks and the nets that its buffers and inverters drive.
proc grow_tree {root} {
    upvar 1 tree_flops tree_flops tree_children tree_children gated_roots gated_roots
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        dict set tree_flops $net {}
        dict set tree_children $net {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { dict lappend tree_flops $net $inst }
                continue
            }
            if {![regexp {^(BUF|INV|CLKBUF|CKINV|HB|ICG)} $master]} continue
            set output ""
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
            }
            if {$output eq ""} continue
            if {[string match ICG* $master]} {
                lappend gated_roots $output
            } else {
                dict lappend tree_children $net $output
                lappend pending $output
            }
        }
    }
}

set tree_flops [dict create]
set tree_children [dict create]
set roots {}
foreach port {core_clk reg_clk} {
    set gated_roots [list [[$block findBTerm $port] getNet]]
    while {[llength $gated_roots] > 0} {
        set root [lindex $gated_roots 0]
        set gated_roots [lrange $gated_roots 1 end]
        grow_tree $root
        lappend roots [list $port $root]
    }
}

# Mean latency of the flops below each net
proc tree_latency {net} {
    upvar 1 tree_flops tree_flops tree_children tree_children latency latency mean mean count count
    set total 0.0
    set flops 0
    foreach inst [dict get $tree_flops $net] {
        set total [expr {$total + [dict get $latency [$inst getName]]}]
        incr flops
    }
    foreach child [dict get $tree_children $net] {
        tree_latency $child
        set total [expr {$total + [dict get $mean $child] * [dict get $count $child]}]
        incr flops [dict get $count $child]
    }
    dict set count $net $flops
    dict set mean $net [expr {$flops > 0 ? $total / $flops : 0.0}]
}

set mean [dict create]
set count [dict create]
foreach entry $roots {
    tree_latency [lindex $entry 1]
}

# List the flops of a tree depth first, the latest branch first
# Every link of a chain then joins flops of one leaf, or passes to a branch that the tree
# clocks no later, so most shift paths need no hold buffer. Within a leaf the flops are
# taken nearest first.
proc visit {net} {
    upvar 1 tree_flops tree_flops tree_children tree_children mean mean order order position position
    set flops [dict get $tree_flops $net]
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend order $inst
        set position [$inst getLocation]
    }
    set children [lsort -real -decreasing -index 1 [lmap child [dict get $tree_children $net] {
        list $child [dict get $mean $child]
    }]]
    foreach entry $children {
        visit [lindex $entry 0]
    }
}

# Order the flops of each clock, tree by tree from the latest to the earliest
set sequences [dict create core_clk {} reg_clk {}]
foreach port {core_clk reg_clk} {
    set trees [lsearch -all -inline -index 0 $roots $port]
    set trees [lsort -real -decreasing -index 2 [lmap entry $trees {
        list {*}$entry [dict get $mean [lindex $entry 1]]
    }]]
    set order {}
    foreach entry $trees {
        lassign $entry port root tree_mean
        set position [list 0 0]
        visit $root
        utl::info FLW 904 [format "Tree %s of %s: %d flops, mean fast latency %.1f ps" \
            [$root getName] $port [dict get $count $root] [expr {$tree_mean * 1e12}]]
    }
    set expected 0
    foreach chain $chains {
        if {[lindex $chain 0] eq $port} { incr expected [llength [lindex $chain 3]] }
    }
    if {[llength $order] != $expected} {
        utl::error FLW 907 "The $port trees clock [llength $order] scan flops, but its chains hold $expected."
    }
    dict set sequences $port $order
}

# Put each synchronizer's first stage just ahead of its second stage
dict for {second first} $leader {
    foreach port {core_clk reg_clk} {
        set order [dict get $sequences $port]
        set at [lsearch -exact $order $first]
        if {$at < 0} continue
        set order [lreplace $order $at $at]
        set order [linsert $order [lsearch -exact $order $second] $first]
        dict set sequences $port $order
    }
}

# Put each spare flop just ahead of the nearest design flop of its clock, never between a
# first and a second stage, so that it drives a short scan hop and never ends a chain
set seconds [dict keys $leader]
foreach port {core_clk reg_clk} {
    set order {}
    set spares {}
    foreach inst [dict get $sequences $port] {
        if {[string match spare_* [$inst getName]]} {
            lappend spares $inst
        } else {
            lappend order $inst
        }
    }
    foreach spare $spares {
        lassign [$spare getLocation] spare_x spare_y
        set best ""
        set best_distance 0
        foreach inst $order {
            if {$inst in $seconds || [string match spare_* [$inst getName]]} continue
            lassign [$inst getLocation] x y
            set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        set order [linsert $order [lsearch -exact $order $best] $spare]
    }
    dict set sequences $port $order
}

# Cut each sequence into chains of equal length, never between a first and a second stage and
# never after a spare
set chain_clocks [lmap chain $chains { lindex $chain 0 }]
set ordered [dict create]
foreach port {core_clk reg_clk} {
    set indices [lsearch -all -exact $chain_clocks $port]
    set order [dict get $sequences $port]
    set total [llength $order]
    set first 0
    set part 0
    foreach index $indices {
        incr part
        set last [expr {$part * $total / [llength $indices] - 1}]
        while {$last < $total - 1 && ([lindex $order $last] in [dict values $leader]
                                      || [string match spare_* [[lindex $order $last] getName]])} {
            incr last
        }
        dict set ordered $index [lrange $order $first $last]
        set first [expr {$last + 1}]
    }
}

# Take every chain apart before any is stitched again, because flops change chains
set sources_before [input_sources $block]
foreach chain $chains {
    lassign $chain clock head tail old
    foreach inst $old {
        [$inst findITerm SI] disconnect
    }
    $tail disconnect
}

# Stitch the chains again between their own scan ports
set links 0
set leaf_links 0
set length 0.0
for {set index 0} {$index < $chain_count} {incr index} {
    lassign [lindex $chains $index] clock head tail old
    set flops [dict get $ordered $index]

    set net $head
    set previous ""
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        if {$previous ne ""} {
            incr links
            if {[[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} { incr leaf_links }
            lassign [$previous getLocation] x0 y0
            lassign [$inst getLocation] x1 y1
            set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / $scale}]
        }
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
            [$inst findITerm QN] connect $net
        }
        set previous $inst
    }
    $tail connect $net
    utl::info FLW 905 [format "Chain %d: %d flops on %s, from %s to %s" $index [llength $flops] $clock \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# Check that only scan inputs and the chains' scan-only output paths changed sources
set scan_path {}
foreach chain $chains {
    set tail [lindex $chain 2]
    if {[string match *dbITerm $tail]} {
        foreach pin [port_path $tail] { dict set scan_path $pin 1 }
    }
}
set moved {}
dict for {pin source} [input_sources $block] {
    if {[dict exists $scan_path $pin]} continue
    if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
        lappend moved $pin
    }
}
if {[llength $moved] > 0} {
    utl::error FLW 908 "The restitch changed the sources of [llength $moved] functional inputs: [lrange $moved 0 9]"
}

# Remove the buffers and inverters that drove only scan inputs
# Sort them by name, because a handle's text is its memory address: sorted by handle, the
# order of removal changed from session to session, the hold buffers added next took other
# freed ids, and the detailed route of the 1.06 GHz grade did not repeat.
set removed 0
set cells [lmap name [lsort -unique [lmap inst $scan_cells { $inst getName }]] { $block findInst $name }]
set changed 1
while {$changed} {
    set changed 0
    foreach inst $cells {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [$output getBTerms]] > 0 || [llength [$output getITerms]] > 1)} continue
        set cells [lsearch -all -inline -not -exact $cells $inst]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set changed 1
        break
    }
}

utl::info FLW 906 [format "Reordered %d scan links, %d within one clock leaf, %.0f um between flops; removed %d scan buffers." \
    $links $leaf_links $length $removed]
estimate_parasitics -placement
