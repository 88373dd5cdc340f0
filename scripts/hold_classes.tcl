# Hold endpoints by class

# Load the database at both corners when no design is open
if {[ord::get_db_block] eq "NULL"} {
    source $::env(SCD_FLOW_OBJECTS)/vars.tcl
    set design $::env(SCD_HOLD_ODB)
    if {![file isfile $design]} {
        puts "hold_classes: FAIL  $design is missing"
        exit 1
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $design
    source $::env(PLATFORM_DIR)/setRC.tcl
    set spef [expr {[info exists ::env(SCD_HOLD_SPEF)] ? $::env(SCD_HOLD_SPEF) : ""}]
    if {$spef ne ""} {
        source $::env(SCD_ROOT)/flow/layer_rc.tcl
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    } else {
        set_wire_rc -clock -layer M5
    }
    set ::clock_tree_built 1
    source $::env(SCD_FLOW_SDC)
    if {$spef eq ""} {
        estimate_parasitics -placement
    }
    puts "hold_classes: design $design, parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]"
}

namespace eval hold_classes {
    variable classes {sram scan_si crossing input output other}
    variable titles {
        sram "SRAM inputs"
        scan_si "scan SI"
        crossing "core_clk and reg_clk"
        input "input ports"
        output "output ports"
        other "other functional"
    }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc hold_classes::clock_port {iterm} {
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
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

proc hold_classes::instance_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [clock_port $iterm]
        }
    }
    return ""
}

# Class of a hold path from its end pin and its start pin
proc hold_classes::path_class {end_pin start_pin} {
    if {[$end_pin is_top_level_port]} { return output }
    set end [sta::sta_to_db_pin $end_pin]
    set end_inst [$end getInst]
    if {[[$end_inst getMaster] isBlock]} { return sram }
    if {[[$end getMTerm] getName] eq "SI"} { return scan_si }
    if {[$start_pin is_top_level_port]} { return input }
    set start_clock [instance_clock [sta::sta_to_db_inst [$start_pin instance]]]
    set end_clock [instance_clock $end_inst]
    if {$start_clock ne $end_clock} { return crossing }
    return other
}

# Count hold endpoints by class at the fast corner, below a window in ps
proc hold_classes::endpoints {margin window} {
    variable classes
    variable titles
    set counts [dict create]
    foreach class $classes {
        dict set counts $class [dict create violating 0 under 0 worst ""]
    }
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $window]
    foreach path_end $ends {
        set path [$path_end path]
        set class [path_class [$path_end pin] [[$path start_path] pin]]
        set slack [expr {[$path_end slack] * 1e12}]
        if {$slack < 0} { dict update counts $class entry { dict incr entry violating } }
        if {$slack < $margin} { dict update counts $class entry { dict incr entry under } }
        set worst [dict get $counts $class worst]
        if {$worst eq "" || $slack < $worst} { dict set counts $class worst $slack }
    }
    puts [format "hold_classes: hold endpoints at the fast corner, %d within %.0f ps" [llength $ends] $window]
    puts [format "hold_classes: %-22s %10s %12s %12s" class "below 0" "below $margin" "worst (ps)"]
    foreach class $classes {
        set entry [dict get $counts $class]
        set worst [dict get $entry worst]
        puts [format "hold_classes: %-22s %10d %12d %12s" [dict get $titles $class] \
            [dict get $entry violating] [dict get $entry under] \
            [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
    }
    return $counts
}

# Loads that a net reaches through buffers and inverters, and the driver behind them
proc hold_classes::buffer_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[buffer_loads [$output getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc hold_classes::buffer_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Count the hold buffers by the class of the endpoints that they serve
# A buffer is counted once, at the first hold buffer of its chain, under the first class of
# its loads in the order of the table. A load that is not a timing endpoint counts as other.
proc hold_classes::buffers {} {
    variable classes
    variable titles
    set counts [dict create]
    foreach class $classes { dict set counts $class 0 }
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        incr total
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} continue

        # Every buffer of the chain behind this one counts with it
        set chain 0
        set pending [list $inst]
        while {[llength $pending] > 0} {
            set buffer [lindex $pending 0]
            set pending [lrange $pending 1 end]
            incr chain
            foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal] && [string match hold* [[$iterm getInst] getName]]} {
                    lappend pending [$iterm getInst]
                }
            }
        }

        set source [buffer_source $input]
        set found {}
        foreach load [buffer_loads [[$inst findITerm Y] getNet]] {
            if {[string match *dbBTerm* $load]} {
                lappend found output
                continue
            }
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {[[$load_inst getMaster] isBlock]} {
                lappend found sram
            } elseif {[string match SDF* $master] && [[$load getMTerm] getName] eq "SI"} {
                lappend found scan_si
            } elseif {$source ne "" && [string match *dbBTerm* $source]} {
                lappend found input
            } elseif {[string match SDF* $master] && $source ne "" && [string match SDF* [[[$source getInst] getMaster] getName]]
                      && [instance_clock [$source getInst]] ne [instance_clock $load_inst]} {
                lappend found crossing
            } else {
                lappend found other
            }
        }
        foreach class $classes {
            if {$class in $found} {
                dict incr counts $class $chain
                break
            }
        }
    }
    puts "hold_classes: $total hold buffers in the database"
    foreach class $classes {
        puts [format "hold_classes: %-22s %8d buffers" [dict get $titles $class] [dict get $counts $class]]
    }
    return $counts
}

hold_classes::endpoints $::env(HOLD_SLACK_MARGIN) \
    [expr {[info exists ::env(SCD_HOLD_WINDOW)] ? $::env(SCD_HOLD_WINDOW) : 20}]
hold_classes::buffers
