# Clock tree completion

set block [ord::get_db_block]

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

# Hang each SRAM on the nearest leaf net that clocks registers
foreach entry $::sram_clock_pins {
    lassign $entry iterm root_name
    set leaves {}
    foreach net [tree_nets [$block findNet $root_name]] {
        foreach load [$net getITerms] {
            if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [$driver getAvgXY] found x y
        } else {
            lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 602 "No leaf of the $root_name tree for [[$iterm getInst] getName]."
    }
    $iterm connect $best
    utl::info FLW 603 [format "%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
        [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again with the tree in place
set ::clock_tree_built 1
source $::env(SCD_FLOW_SDC)
estimate_parasitics -placement

# Largest difference of the tree means over the corners, with its sign
proc tree_difference {} {
    set worst 0.0
    foreach corner [sta::scenes] {
        set core [mean_clock_arrival core_clk $corner]
        set register [mean_clock_arrival reg_clk $corner]
        set difference [expr {$core - $register}]
        utl::info FLW 604 [format "Corner %s: core_clk mean %.1f, reg_clk mean %.1f, difference %.1f" \
            $corner $core $register $difference]
        if {abs($difference) > abs($worst)} { set worst $difference }
    }
    return $worst
}

# Delay the register clock at its root to the mean of the core tree
# A chain of the tree's own buffer scales with the tree across corners. Buffers are added one at
# a time while the worst difference over the corners shrinks, and the last one is taken out
# again if it overshot.
set delay_cell $::env(SCD_ROOT_DELAY_CELL)
set root_net [[$block findBTerm reg_clk] getNet]
lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found root_x root_y
set scale [expr {double([$block getDbUnitsPerMicron])}]
set difference [tree_difference]
set chain {}
while {$difference > 0 && [llength $chain] < 40} {
    set inst [insert_buffer -buffer_cell $delay_cell -net [$root_net getName] \
        -location [list [expr {$root_x / $scale}] [expr {$root_y / $scale + 2.0}]] \
        -buffer_name reg_clk_root_delay -net_name reg_clk_root]
    set inst [$block findInst [get_full_name $inst]]
    lappend chain $inst
    [[$inst findITerm Y] getNet] setSigType CLOCK
    estimate_parasitics -placement
    set previous $difference
    set difference [tree_difference]
    if {abs($difference) > abs($previous)} {
        set output [[$inst findITerm Y] getNet]
        set input [[$inst findITerm A] getNet]
        foreach load [$output getITerms] {
            if {[$load getInst] eq $inst} continue
            $load connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set chain [lrange $chain 0 end-1]
        estimate_parasitics -placement
        set difference [tree_difference]
        break
    }
}
utl::info FLW 605 [format "Delayed reg_clk by %d %s, worst tree difference %.1f ps" \
    [llength $chain] $delay_cell $difference]

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new buffers and tie their supplies
detailed_placement
check_placement -verbose
global_connect
