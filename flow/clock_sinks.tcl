# Clock sinks on branch nets

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]
}

# A clock buffer that drives a further net, unlike the tree builder's dummy loads
proc is_branch_buffer {inst} {
    if {![is_clock_buffer $inst]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
            return 1
        }
    }
    return 0
}

proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    lassign [$driver getAvgXY] found x y
    return [list $x $y]
}

# Move registers off branch nets onto the nearest leaf of the same tree
# The tree builder leaves a few registers on nets that also drive the next level of
# buffers, and such a register can lie far from the branch buffer (98 um and 92.7 ps of
# clock slew at TT in run 6). A register goes to the nearest leaf net of its own tree when
# it hangs on a branch net or lies more than the given distance from its driver.
proc rehang_far_sinks {roots max_distance} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set limit [expr {$max_distance * $scale}]
    set moved 0
    foreach root $roots {
        set leaves {}
        set branches {}
        foreach net [tree_nets $root] {
            set buffers 0
            set registers 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[is_branch_buffer [$iterm getInst]]} {
                    incr buffers
                } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_clock_buffer [$iterm getInst]]
                          && ![string match ICG* [[[$iterm getInst] getMaster] getName]]
                          && ![[[$iterm getInst] getMaster] isBlock]} {
                    incr registers
                }
            }
            if {$registers == 0 || [driver_location $net] eq {}} continue
            if {$buffers == 0} {
                lappend leaves $net
            } else {
                lappend branches $net
            }
        }
        if {[llength $leaves] == 0} continue
        foreach net [concat $leaves $branches] {
            lassign [driver_location $net] driver_x driver_y
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CLKBUF|ICG)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} continue
                lassign [$iterm getAvgXY] found x y
                set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
                if {$net in $leaves && $distance <= $limit} continue
                set best ""
                set best_distance 0
                foreach leaf $leaves {
                    lassign [driver_location $leaf] leaf_x leaf_y
                    set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
                    if {$best eq "" || $leaf_distance < $best_distance} {
                        set best $leaf
                        set best_distance $leaf_distance
                    }
                }
                if {$best eq $net || $best_distance >= $distance} continue
                $iterm connect $best
                incr moved
                utl::info FLW 621 [format "%s from %s (%.1f um) to %s (%.1f um)" [$inst getName] \
                    [$net getName] [expr {$distance / $scale}] [$best getName] [expr {$best_distance / $scale}]]
            }
        }
    }
    utl::info FLW 622 "Moved $moved clock sinks onto nearer leaf nets."
}

# Move clock buffers that lie far from loads close together to the load nearest their middle
# The tree builder sets its branch buffers on the taps of its tree, and a tap that falls on an
# SRAM is legalized to the channel beside it. A drain branch then stood 50 um west of the
# partial-sum pair while its eight leaves lay east of it, and on the global routes its leaves
# read up to 169 ps late at SS, beyond what the port leaf balance could recover. Each pass
# moves the buffers of one more level, since a moved buffer moves the middle of its parent's
# loads.
proc center_far_buffers {max_distance passes} {
    set block [ord::get_db_block]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    set limit [expr {$max_distance * $scale}]
    set moved 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            # Leave out the tree builder's dummy loads, which move with their buffer
            set loads {}
            set dummies {}
            foreach iterm [[$output getNet] getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match clkload* [[$iterm getInst] getName]]} {
                    lappend dummies [$iterm getInst]
                    continue
                }
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [$iterm getInst] $x $y]
            }
            if {[llength $loads] == 0} continue
            set middle_x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
            set middle_y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
            lassign [$inst getLocation] x y
            set distance [expr {abs($middle_x - $x) + abs($middle_y - $y)}]
            if {$distance <= $limit} continue

            # Leave the buffers whose loads spread wide, such as the tree's upper levels
            set spread [tcl::mathfunc::max {*}[lmap load $loads {
                expr {abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y)}
            }]]
            if {$spread > $limit} continue
            set nearest [lindex [lsort -real -index 1 [lmap load $loads {
                list [lindex $load 0] [expr {abs([lindex $load 1] - $middle_x) + abs([lindex $load 2] - $middle_y)}]
            }]] 0 0]
            lassign [$nearest getLocation] target_x target_y
            foreach moving [concat [list $inst] $dummies] {
                $moving setLocation $target_x $target_y
            }
            utl::info FLW 623 [format "%s moved %.1f um to %s beside %s, %.1f um from its %d loads' middle" \
                [$inst getName] [expr {(abs($target_x - $x) + abs($target_y - $y)) / $scale}] \
                [format "(%.1f %.1f)" [expr {$target_x / $scale}] [expr {$target_y / $scale}]] [$nearest getName] \
                [expr {$distance / $scale}] [llength $loads]]
            incr moved
        }
    }
    utl::info FLW 624 "Moved $moved clock buffers toward their loads."
}
