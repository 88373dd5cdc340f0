# Clock gate balance

source [file join [file dirname [info script]] .. scripts port_registers.tcl]

# Nets of a tree from its root through buffers and inverters, stopping at clock gates
proc tree_nets {root} {
    set found {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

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

# Parasitics of the stage: placement estimates at the tree, global routes after routing
# After global routing the estimate is made from placement first, because only that clears
# the estimator's record of nets edited in the database, and the next repair otherwise stops
# with EST-0104.
proc estimate_stage {} {
    if {$::balance_estimate eq "global_routing"} {
        estimate_parasitics -placement
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

# Offsets from the clock mean (ps): each gate's registers and the free ones by their mean,
# and the port registers one by one, at every corner
proc gate_offsets {clock gates} {
    estimate_stage
    lassign [::clock_arrival::measure $clock] name pins means
    set members {}
    foreach gate $gates {
        dict set members [$gate getName] [gated_registers $gate]
    }
    set sums {}
    set offsets {}
    set excess 0.0
    dict for {pin corners} $pins {
        set owner free
        set pin_name [get_full_name $pin]
        set inst [get_full_name [get_cells -of_objects $pin]]
        dict for {gate names} $members {
            if {[dict exists $names $inst]} {
                set owner $gate
                break
            }
        }
        dict for {corner time} $corners {
            dict lappend sums [list $owner $corner] $time
            if {[dict exists $::balance_ports $pin_name]} {
                set offset [expr {($time - [dict get $means $corner]) * 1e12}]
                set key [list ports $corner]
                if {![dict exists $offsets $key] || abs($offset) > abs([dict get $offsets $key])} {
                    dict set offsets $key $offset
                }
                set excess [expr {$excess + max(0.0, abs($offset) - $::balance_band)}]
            }
        }
    }
    dict set offsets {excess all} $excess
    dict for {key times} $sums {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set offsets $key [expr {($mean - [dict get $means [lindex $key 1]]) * 1e12}]
    }
    return $offsets
}

# Port registers within this band of the clock mean (ps) count as centred in the sum below
set ::balance_band 30.0

# The worst port register, which the port budgets bound
proc worst_offset {offsets} {
    set worst 0.0
    dict for {key value} $offsets {
        if {[lindex $key 0] eq "ports"} {
            set worst [expr {max($worst, abs($value))}]
        }
    }
    return $worst
}

# Whether a change of the tree is kept: the worst port register comes nearer the clock mean,
# or stays where it was while the port registers outside the band come nearer in sum
# The sum lets a group of leaves that lag or lead together move one at a time, when no
# single move changes the worst of the group (the input capture leaves of run 8, each
# about 40 ps early).
proc better_offsets {offsets best} {
    set worst [worst_offset $offsets]
    set best_worst [worst_offset $best]
    if {$worst < $best_worst - 1.0} {
        return 1
    }
    return [expr {$worst <= $best_worst + 0.5
        && [dict get $offsets {excess all}] < [dict get $best {excess all}] - 2.0}]
}

# Move a clock pin, routing both nets again after global routing
proc move_clock_pin {pin net} {
    if {$::balance_estimate eq "global_routing"} {
        global_route -start_incremental
        $pin connect $net
        global_route -end_incremental
    } else {
        $pin connect $net
    }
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

# Remove the tree buffers up from a net that no longer has a load
proc remove_dead_buffers {net} {
    if {$::balance_estimate eq "global_routing"} {
        global_route -start_incremental
    }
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
    if {$::balance_estimate eq "global_routing"} {
        global_route -end_incremental
    }
}

# The port budgets' bound on a port register's offset from the clock mean (ps): 5% of the
# period and at least 30 ps, as scripts/clock_skew.tcl measures it
proc port_limit {clock} {
    return [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}

# Whether a gate's move is kept
# At the tree step a move is kept where the worst port register comes nearer the clock mean.
# On the global routes a gate moves only where that brings the worst port register inside the
# port limit from outside it. The tree step's timing repair was made with the gates where that
# step hung them, and a move shifts every register of the gated tree: in run 17's second build
# the drain's gate went one level up for 2.2 ps on the worst port register (54.7 to 52.5 ps
# against 41.65) and took 19 ps from the feat_ready paths into the drain's output registers,
# whose setup repair then stopped at -36 ps. The leaf balance corrects port registers one
# leaf at a time.
proc gate_move_kept {estimate offsets best limit} {
    set worst [worst_offset $offsets]
    set best_worst [worst_offset $best]
    if {$estimate eq "global_routing"} {
        return [expr {$worst <= $limit && $best_worst > $limit}]
    }
    return [expr {$worst < $best_worst - 0.5}]
}

# Hang each clock gate on the tree level that best centres the port registers
# The tree builder puts the gates on a macro tree of their own, two buffers below the root,
# while the free registers hang from the root net, so a gated tree can arrive 50 ps after
# the clock mean. Each gate is tried on every net between its own and the root, and kept
# where gate_move_kept says so.
proc balance_clock_gates {clock estimate} {
    set ::balance_estimate $estimate
    set ::balance_ports {}
    foreach pin [port_registers] {
        dict set ::balance_ports [get_full_name $pin] 1
    }
    set block [ord::get_db_block]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set best_offsets [gate_offsets $clock $gates]
    utl::info FLW 611 [format "Clock gates of %s before balance on %s parasitics: worst port register %.1f ps" \
        $clock $estimate [worst_offset $best_offsets]]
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
            move_clock_pin $clock_pin $net
            set offsets [gate_offsets $clock $gates]
            utl::info FLW 613 [format "  %s on %s: worst port register %.1f ps" \
                [$gate getName] [$net getName] [worst_offset $offsets]]
            dict for {key value} $offsets {
                utl::info FLW 612 [format "    %s at %s: %.1f ps" {*}$key $value]
            }
            if {[gate_move_kept $estimate $offsets $best_offsets [port_limit $clock]]} {
                set best_net $net
                set best_offsets $offsets
            } else {
                move_clock_pin $clock_pin $best_net
            }
        }
        utl::info FLW 614 "[$gate getName] hangs on [$best_net getName]."
    }

    # Take out buffers that the moves left without a load
    foreach net $original_nets {
        remove_dead_buffers $net
    }
    estimate_stage
    utl::info FLW 615 [format "Clock gates of %s after balance: worst port register %.1f ps" \
        $clock [worst_offset $best_offsets]]
    dict for {key value} $best_offsets {
        utl::info FLW 612 [format "  %s at %s: %.1f ps" {*}$key $value]
    }
}

# Registers and clock pins by instance name without escapes
proc clock_pin_of {pin_name} {
    set block [ord::get_db_block]
    regsub {/CLK$} $pin_name {} name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm CLK]
}

# Delay a leaf by one buffer ahead of its leaf buffer, or take that buffer out again
proc add_leaf_delay {buffer_pin} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$buffer_pin getAvgXY] found x y
    set name [string map {/ _} [[$buffer_pin getInst] getName]]_delay
    if {$::balance_estimate eq "global_routing"} {
        estimate_stage
        global_route -start_incremental
    }
    set inst [insert_buffer -buffer_cell $::env(SCD_ROOT_DELAY_CELL) -net [[$buffer_pin getNet] getName] \
        -load_pins [list [get_pins [string map {\\ {}} [[$buffer_pin getInst] getName]]/A]] \
        -location [list [expr {$x / $scale}] [expr {$y / $scale + 0.27}]] -buffer_name $name -net_name ${name}_net]
    set inst [$block findInst [get_full_name $inst]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    if {$::balance_estimate eq "global_routing"} {
        global_route -end_incremental
    }
    return $inst
}

proc remove_leaf_delay {inst} {
    if {$::balance_estimate eq "global_routing"} {
        global_route -start_incremental
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
            $load connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {$::balance_estimate eq "global_routing"} {
        global_route -end_incremental
    }
}

# Move the leaves of the port registers farthest from the clock mean
# A leaf far from its branch buffer can lag the clock mean by more than the port limit (the
# drain's output register, 120 ps late on run 7's global routes, behind a 73 um leaf wire).
# In each round the port register farthest from the mean at the slow corner is taken. A late
# one's leaf buffer is tried on each of the next two nets up its tree, and an early one's
# leaf gets a buffer ahead of it. A change is kept where better_offsets says so. A leaf that
# was changed may be taken again, since one level up can overshoot (run 8: the drain's leaf
# went from 80.8 ps late to 52.7 ps early) and one buffer may not be enough; a leaf where
# nothing was kept, or that was taken three times, is not taken again.
proc balance_port_leaves {clock estimate leaves} {
    set ::balance_estimate $estimate
    set ::balance_ports {}
    foreach pin [port_registers] {
        dict set ::balance_ports [get_full_name $pin] 1
    }
    set visits {}
    set closed {}
    set best_offsets [gate_offsets $clock {}]
    utl::info FLW 631 [format "Port registers of %s before leaf balance: worst %.1f ps, %.1f ps outside %.0f ps" \
        $clock [worst_offset $best_offsets] [dict get $best_offsets {excess all}] $::balance_band]
    for {set round 0} {$round < $leaves} {incr round} {
        lassign [farthest_port $clock $closed] pin_name offset
        if {$pin_name eq ""} break
        if {abs($offset) <= $::balance_band} break
        set iterm [clock_pin_of $pin_name]
        if {$iterm eq "NULL"} break
        set leaf [$iterm getNet]
        set leaf_name [$leaf getName]
        dict incr visits $leaf_name
        if {[dict get $visits $leaf_name] >= 3} {
            lappend closed $leaf_name
        }
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
            lappend closed $leaf_name
            continue
        }
        set leaf_buffer [[$driver getInst] getName]
        set buffer_pin [[$driver getInst] findITerm A]
        set original [$buffer_pin getNet]
        if {$offset < 0} {
            set delay [add_leaf_delay $buffer_pin]
            set offsets [gate_offsets $clock {}]
            utl::info FLW 632 [format "  %s (%s %.1f ps) delayed by one buffer: worst port register %.1f ps, %.1f ps outside" \
                $leaf_buffer $pin_name $offset [worst_offset $offsets] [dict get $offsets {excess all}]]
            if {[better_offsets $offsets $best_offsets]} {
                set best_offsets $offsets
            } else {
                remove_leaf_delay $delay
                lappend closed $leaf_name
            }
            continue
        }
        set best_net $original
        set candidates {}
        set net $original
        foreach level {1 2} {
            set upper [$net getFirstOutput]
            if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]} break
            set net [[[$upper getInst] findITerm A] getNet]
            lappend candidates $net
        }
        foreach net $candidates {
            move_clock_pin $buffer_pin $net
            set offsets [gate_offsets $clock {}]
            utl::info FLW 632 [format "  %s (%s %.1f ps) from %s to %s: worst port register %.1f ps, %.1f ps outside" \
                $leaf_buffer $pin_name $offset [$original getName] [$net getName] [worst_offset $offsets] \
                [dict get $offsets {excess all}]]
            if {[better_offsets $offsets $best_offsets]} {
                set best_net $net
                set best_offsets $offsets
            } else {
                move_clock_pin $buffer_pin $best_net
            }
        }
        if {$best_net ne $original} {
            remove_dead_buffers $original
        } else {
            lappend closed $leaf_name
        }
    }
    estimate_stage
    utl::info FLW 633 [format "Port registers of %s after leaf balance in %d rounds: worst %.1f ps, %.1f ps outside %.0f ps" \
        $clock $round [worst_offset $best_offsets] [dict get $best_offsets {excess all}] $::balance_band]
    dict for {key value} $best_offsets {
        if {[lindex $key 0] eq "ports"} {
            utl::info FLW 634 [format "  %s at %s: %.1f ps" {*}$key $value]
        }
    }
}

# The port register farthest from the clock mean at the slow corner, apart from those on the
# given leaves, with its signed offset (ps)
# The parasitics are estimated again first, because an undone change leaves the nets that it
# touched with the estimate of the change.
proc farthest_port {clock skip} {
    estimate_stage
    lassign [::clock_arrival::measure $clock] name pins means
    set best ""
    set best_offset 0.0
    dict for {pin corners} $pins {
        set pin_name [get_full_name $pin]
        if {![dict exists $::balance_ports $pin_name] || ![dict exists $corners slow]} continue
        set offset [expr {([dict get $corners slow] - [dict get $means slow]) * 1e12}]
        if {abs($offset) <= abs($best_offset)} continue
        set iterm [clock_pin_of $pin_name]
        if {$iterm eq "NULL" || [[$iterm getNet] getName] in $skip} continue
        set best $pin_name
        set best_offset $offset
    }
    return [list $best $best_offset]
}

# Worst setup slack (ps) of the paths into and out of the given registers, and their worst
# hold slack into them, at any loaded corner; an empty set of paths reads as a large slack
proc register_slacks {cells} {
    set d_pins [get_pins -of_objects $cells -filter "direction == input"]
    set results {}
    foreach spec [list [list max -to $d_pins] [list max -from $cells] [list min -to $d_pins]] {
        lassign $spec delay option objects
        set worst 1e6
        foreach path_end [find_timing_paths -path_delay $delay $option $objects -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
        lappend results $worst
    }
    return $results
}

# Delay the leaves of input capture registers whose port paths miss setup
# An input port's path may cross the macro and come back: feat_ready enters at the east edge,
# meets the drain's state near x = 150 um, and fans out to the 136 output registers of
# u_drain.feat_data, 80 to 225 um further east (run 17). Such a register's leaf is delayed by
# one buffer where its port paths miss the margin, and the change is kept where the worst
# setup slack into and out of the leaf's registers rises by more than 1 ps, their hold slack
# stays above -hold_floor ps before hold repair, and the worst port register stays inside the
# port limit or no worse than it was. Each leaf is tried once, worst first.
proc delay_input_leaves {clock estimate margin hold_floor leaves} {
    set ::balance_estimate $estimate
    set ::balance_ports {}
    foreach pin [port_registers] {
        dict set ::balance_ports [get_full_name $pin] 1
    }
    estimate_stage
    set limit [port_limit $clock]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] in {core_clk reg_clk scan_en core_rst_n reg_rst_n}} continue
        lappend inputs $port
    }
    set leaf_slack {}
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin] {
        if {[get_property [get_property $path_end endpoint_clock] name] ne $clock} continue
        set iterm [clock_pin_of [get_full_name [get_cells -of_objects [get_property $path_end endpoint]]]/CLK]
        if {$iterm eq "NULL"} continue
        set leaf_name [[$iterm getNet] getName]
        set slack [get_property $path_end slack]
        if {![dict exists $leaf_slack $leaf_name] || $slack < [dict get $leaf_slack $leaf_name]} {
            dict set leaf_slack $leaf_name $slack
        }
    }
    set order [lsort -real -index 1 [lmap {name slack} $leaf_slack { list $name $slack }]]
    utl::info FLW 641 [format "%d leaves of %s capture input paths below %.1f ps of setup slack." \
        [llength $order] $clock $margin]
    set block [ord::get_db_block]
    set best_offsets [gate_offsets $clock {}]
    set kept 0
    foreach entry [lrange $order 0 [expr {$leaves - 1}]] {
        lassign $entry leaf_name port_slack
        set leaf [$block findNet $leaf_name]
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        set buffer_pin [[$driver getInst] findITerm A]
        set upper [[$buffer_pin getNet] getFirstOutput]
        if {$upper ne "NULL" && [string match *_delay [[$upper getInst] getName]]} continue
        set cells {}
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CLKBUF|ICG)} [[$inst getMaster] getName]]} continue
            lappend cells [get_cells [string map {\\ {}} [$inst getName]]]
        }
        if {[llength $cells] == 0} continue
        lassign [register_slacks $cells] setup_in setup_out hold_in
        set delay [add_leaf_delay $buffer_pin]
        set offsets [gate_offsets $clock {}]
        lassign [register_slacks $cells] new_setup_in new_setup_out new_hold_in
        set worst [worst_offset $offsets]
        set keep [expr {min($new_setup_in, $new_setup_out) > min($setup_in, $setup_out) + 1.0
            && $new_hold_in > -$hold_floor
            && ($worst <= $limit || $worst <= [worst_offset $best_offsets] + 0.5)}]
        utl::info FLW 642 [format "  %s (%d registers, port paths %.1f ps): setup in %.1f to %.1f, out %.1f to %.1f, hold in %.1f to %.1f, worst port register %.1f ps, %s" \
            [[$driver getInst] getName] [llength $cells] $port_slack $setup_in $new_setup_in $setup_out $new_setup_out \
            $hold_in $new_hold_in $worst [expr {$keep ? "kept" : "undone"}]]
        if {$keep} {
            set best_offsets $offsets
            incr kept
        } else {
            remove_leaf_delay $delay
            estimate_stage
        }
    }
    estimate_stage
    utl::info FLW 643 [format "Delayed %d input capture leaves of %s: worst port register %.1f ps." \
        $kept $clock [worst_offset $best_offsets]]
}

# Difference of the tree means at each corner (ps), measured as make clock-skew does
# In a stage's own session, which read the constraints before its first estimate, the
# placement estimate gives the core_clk port net 6.6 fF of wire against 1.6 fF in a fresh
# session, and the core_clk tree then reads about 21 ps late at SS (release 1.1). On run 19's
# global routes the stage's session read the means 19.3 ps apart at SS, a fresh session 35.2 ps,
# and sign-off 48.8 ps. The trees are therefore measured on a copy of the database in a
# session of its own, from the placement (spef empty) or from the global routes
# (global_route).
set ::skew_script [file join [file dirname [info script]] .. scripts clock_skew.tcl]
proc tree_differences {spef} {
    set database $::env(RESULTS_DIR)/skew_probe.odb
    write_db $database
    catch {exec env SCD_ODB=$database SCD_SPEF=$spef openroad -no_init -no_splash -exit \
        -threads $::env(NUM_CORES) $::skew_script 2>@1} output
    file delete $database
    set differences {}
    foreach line [split $output "\n"] {
        if {[regexp {^clock_skew: (slow|typical|fast) +(-?[0-9.]+) +(-?[0-9.]+) +(-?[0-9.]+) } $line -> corner core register difference]} {
            dict set differences $corner $difference
            utl::info FLW 604 [format "Corner %s: core_clk mean %.1f, reg_clk mean %.1f, difference %.1f" \
                $corner $core $register $difference]
        }
    }
    if {[dict size $differences] != 3} {
        utl::error FLW 606 "The tree means were not measured:\n[join [lrange [split $output "\n"] end-20 end] "\n"]"
    }
    return $differences
}

proc worst_difference {differences} {
    return [tcl::mathfunc::max {*}[lmap value [dict values $differences] { expr {abs($value)} }]]
}

# The reg_clk root buffers, from the port down
proc root_chain {} {
    set block [ord::get_db_block]
    set net [[$block findBTerm reg_clk] getNet]
    set chain {}
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match reg_clk_root_delay* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} break
        lappend chain $next
        set net [[$next findITerm Y] getNet]
    }
    return $chain
}

# Move the loads of a chain buffer's output onto its input, routing both again on the global
# routes
proc move_loads {from to} {
    if {$::balance_estimate eq "global_routing"} {
        global_route -start_incremental
    }
    foreach load [$from getITerms] {
        if {[$load isInputSignal]} {
            $load connect $to
        }
    }
    if {$::balance_estimate eq "global_routing"} {
        global_route -end_incremental
    }
}

# Balance the reg_clk tree against the core_clk tree again, at its root
# The tree step sets the length of the reg_clk root chain before the gate and leaf balances of
# the global routes, and nothing balanced the two trees after them. In run 19 the gate balance
# hung the drain's clock gate one level up, and the tree means, 21.3 ps apart at SS after the
# tree step, were 35.2 ps apart on the global routes and 48.8 ps apart at sign-off, against 5%
# of the period (47.2 ps). The buffer next to the port is bypassed, and taken out where that
# brings the worst difference over the three corners down by more than 1 ps, again while it
# does so. The chain keeps at least one buffer, which takes the port driver's load off the
# tree. A chain that reads too short is not lengthened here: the tree step chose its length
# at the placement, and every change on the global routes so far made the core_clk tree earlier.
proc balance_register_root {estimate} {
    set ::balance_estimate $estimate
    set spef [expr {$estimate eq "global_routing" ? "global_route" : ""}]
    if {[llength [root_chain]] == 0} {
        utl::error FLW 653 "The reg_clk port drives no root buffer of the chain."
    }
    set best [tree_differences $spef]
    utl::info FLW 654 [format "reg_clk root chain of %d buffers: worst tree mean difference %.1f ps." \
        [llength [root_chain]] [worst_difference $best]]
    while {[llength [root_chain]] > 1} {
        set inst [lindex [root_chain] 0]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        move_loads $output $input
        if {[catch {tree_differences $spef} differences]} {
            utl::warn FLW 657 "The tree means were not measured without [$inst getName], which stays in the chain: $differences"
            set kept 0
        } else {
            set kept [expr {[worst_difference $differences] < [worst_difference $best] - 1.0}]
            utl::info FLW 655 [format "  without %s: worst tree mean difference %.1f ps, %s" [$inst getName] \
                [worst_difference $differences] [expr {$kept ? "taken out" : "kept"}]]
        }
        if {!$kept} {
            if {$::balance_estimate eq "global_routing"} {
                global_route -start_incremental
            }
            foreach load [$input getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $inst} {
                    $load connect $output
                }
            }
            if {$::balance_estimate eq "global_routing"} {
                global_route -end_incremental
            }
            break
        }
        if {$::balance_estimate eq "global_routing"} {
            global_route -start_incremental
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        if {$::balance_estimate eq "global_routing"} {
            global_route -end_incremental
        }
        set best $differences
    }
    estimate_stage
    utl::info FLW 656 [format "reg_clk root chain of %d buffers: worst tree mean difference %.1f ps." \
        [llength [root_chain]] [worst_difference $best]]
}
