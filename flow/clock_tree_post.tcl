# Clock tree completion

set block [ord::get_db_block]

# Tree tracing and clock gate balance
source [file join [file dirname [info script]] clock_gate_balance.tcl]

# Give each SRAM a leaf buffer of its own beside the nearest register leaf
# Hung on a register leaf, an SRAM's 25 fF clock pin gave that leaf's flops the worst clock pin
# slew of the macro (58.5 ps at TT in release 1.1). The new buffer is the leaf driver's master on
# the leaf driver's input net, so the SRAM is clocked at about the leaf's arrival.
set scale [expr {double([$block getDbUnitsPerMicron])}]
set sram_index 0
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
        if {$driver eq "NULL"} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 602 "No buffered leaf of the $root_name tree for [[$iterm getInst] getName]."
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set branch [[$leaf_driver findITerm A] getNet]

    # Place the buffer outside the SRAM's halo on its pin side, for legalization below
    set sram [$iterm getInst]
    set box [$sram getBBox]
    set master [$leaf_driver getMaster]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMin] - round(2.5 * $scale) - [$master getWidth]}]
    } else {
        set x [expr {[$box xMax] + round(2.5 * $scale)}]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_sram_$sram_index]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    utl::info FLW 603 [format "%s on %s, a %s beside %s, from %s" [$sram getName] [$net getName] \
        [$master getName] [$leaf_driver getName] [$branch getName]]
    incr sram_index
}

# Move registers off branch nets and far leaves
source [file join [file dirname [info script]] clock_sinks.tcl]
set roots {}
foreach name {core_clk reg_clk} {
    lappend roots [[$block findBTerm $name] getNet]
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
rehang_far_sinks $roots 45.0
center_far_buffers 25.0 3

# Read the constraints again with the tree in place
set ::clock_tree_built 1
source $::env(SCD_FLOW_SDC)

# Leave scan_en out of setup repair
# scan_en changes only at the 5 ns shift period, where sign-off times it with 2,000 ps of
# budget. Against the functional clock it misses the clock gates' SE pins, which sit at the top
# of the tree, by about 100 ps that no repair can recover. Its hold checks stay, as do the shift
# paths through SI.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Hang the clock gates where the port registers meet the clock mean
balance_clock_gates core_clk placement

proc worst {differences} {
    return [tcl::mathfunc::max {*}[lmap value [dict values $differences] { expr {abs($value)} }]]
}

# Add one buffer at the reg_clk root, ahead of the chain
proc add_delay {} {
    set block [ord::get_db_block]
    set root_net [[$block findBTerm reg_clk] getNet]
    lassign [[lindex [$root_net getBTerms] 0] getFirstPinLocation] found x y
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set inst [insert_buffer -buffer_cell $::env(SCD_ROOT_DELAY_CELL) -net [$root_net getName] \
        -location [list [expr {$x / $scale}] [expr {$y / $scale + 2.0}]] \
        -buffer_name reg_clk_root_delay -net_name reg_clk_root]
    set inst [$block findInst [get_full_name $inst]]
    [[$inst findITerm Y] getNet] setSigType CLOCK
    lappend ::root_delay $inst
}

# Take out the buffer next to the reg_clk port
proc remove_delay {} {
    set inst [lindex $::root_delay end]
    set ::root_delay [lrange $::root_delay 0 end-1]
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} { $load connect $input }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc set_delay {count} {
    while {[llength $::root_delay] < $count} { add_delay }
    while {[llength $::root_delay] > $count} { remove_delay }
    estimate_parasitics -placement
    return [tree_differences {}]
}

# Delay the register clock at its root to the mean of the core tree
# A chain of one buffer type tracks the tree across corners. The first buffer mostly takes the
# port driver's load off the tree, so the second gives the delay of a stage at each corner. The
# count that best balances the worst corner follows from it, and the counts either side are
# then measured.
set ::root_delay {}
set one [set_delay 1]
set two [set_delay 2]
set best_count 2
set best_worst [worst $two]
for {set count 3} {$count <= 40} {incr count} {
    set predicted [dict map {corner difference} $one {
        expr {$difference - ($count - 1) * ($difference - [dict get $two $corner])}
    }]
    if {[worst $predicted] < $best_worst} {
        set best_count $count
        set best_worst [worst $predicted]
    }
}
set results [dict create $best_count [set_delay $best_count]]
foreach count [list [expr {$best_count - 1}] [expr {$best_count + 1}]] {
    dict set results $count [set_delay $count]
}
set best_count [lindex [lsort -real -index 1 [lmap count [dict keys $results] {
    list $count [worst [dict get $results $count]]
}]] 0 0]
set differences [set_delay $best_count]
utl::info FLW 605 [format "Delayed reg_clk by %d %s, worst tree difference %.1f ps" \
    $best_count $::env(SCD_ROOT_DELAY_CELL) [worst $differences]]

# Stitch the scan chains again along the tree's leaves
source [file join [file dirname [info script]] scan_reorder.tcl]

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the new buffers and tie their supplies
detailed_placement
check_placement -verbose
global_connect
