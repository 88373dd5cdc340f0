# Clock gate balance

# Registers below each clock gate, by instance name without escapes
proc gated_registers {gate} {
    set names {}
    foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CLKBUF|ICG)} [[$inst getMaster] getName]]} continue
            dict set names [string map {\\ {}} [$inst getName]] 1
        }
    }
    return $names
}

# Mean arrival of each gate's registers and of the ungated ones, less the clock mean (ps)
proc gate_offsets {clock gates} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set members {}
    foreach gate $gates {
        dict set members [$gate getName] [gated_registers $gate]
    }
    set sums {}
    dict for {pin corners} $pins {
        set owner free
        set inst [get_full_name [get_cells -of_objects $pin]]
        dict for {gate names} $members {
            if {[dict exists $names $inst]} {
                set owner $gate
                break
            }
        }
        dict for {corner time} $corners {
            dict lappend sums [list $owner $corner] $time
        }
    }
    set offsets {}
    dict for {key times} $sums {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set offsets $key [expr {($mean - [dict get $means [lindex $key 1]]) * 1e12}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] { expr {abs($value)} }]]
}

# Tree nets from the gate's own net up to the tree's root buffer
# The buffers that repair put on the port net ahead of the root are left out.
proc upstream_nets {gate} {
    set found {}
    set net [[$gate findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
        lappend found $net
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $found
}

# Hang each clock gate on the tree level that best centres its registers
# The tree builder puts the gates on a macro tree of their own, two buffers below the root,
# while the free registers hang from the root net, so a gated tree can arrive 50 ps after
# the clock mean. Each gate is tried on every net between its own and the root, and kept
# where the worst offset of any group at any corner is least.
proc balance_clock_gates {clock} {
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set best_offsets [gate_offsets $clock $gates]
    utl::info FLW 611 [format "Clock gates of %s before balance: worst group offset %.1f ps" \
        $clock [worst_offset $best_offsets]]
    dict for {key value} $best_offsets {
        utl::info FLW 612 [format "  %s at %s: %.1f ps" {*}$key $value]
    }
    set original_nets {}
    foreach gate $gates {
        set clock_pin [$gate findITerm CLK]
        set best_net [$clock_pin getNet]
        lappend original_nets $best_net
        foreach net [upstream_nets $gate] {
            if {$net eq $best_net} continue
            $clock_pin connect $net
            set offsets [gate_offsets $clock $gates]
            utl::info FLW 613 [format "  %s on %s: worst group offset %.1f ps" \
                [$gate getName] [$net getName] [worst_offset $offsets]]
            dict for {key value} $offsets {
                utl::info FLW 612 [format "    %s at %s: %.1f ps" {*}$key $value]
            }
            if {[worst_offset $offsets] < [worst_offset $best_offsets] - 0.5} {
                set best_net $net
                set best_offsets $offsets
            } else {
                $clock_pin connect $best_net
            }
        }
        utl::info FLW 614 "[$gate getName] hangs on [$best_net getName]."
    }

    # Take out buffers that the moves left without a load
    foreach net $original_nets {
        while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} break
            set inst [$driver getInst]
            set input [[$inst findITerm A] getNet]
            utl::info FLW 616 "Removed [$inst getName], which no longer drives a load."
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $input
        }
    }
    estimate_parasitics -placement
    utl::info FLW 615 [format "Clock gates of %s after balance: worst group offset %.1f ps" \
        $clock [worst_offset $best_offsets]]
    dict for {key value} $best_offsets {
        utl::info FLW 612 [format "  %s at %s: %.1f ps" {*}$key $value]
    }
}
