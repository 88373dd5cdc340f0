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
