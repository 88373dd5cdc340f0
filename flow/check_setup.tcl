# Placed design checks for CI

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
set results $::env(SCD_FLOW_RESULTS)
set mode $::env(SCD_MODE)
set failures 0

proc fail {message} {
    upvar failures failures
    puts "check_setup: FAIL $message"
    incr failures
}

# Load the placed database and both corners
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $results/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

proc gated {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
    set gate [[$clock getNet] getFirstOutput]
    return [expr {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]}]
}

# Register that launches onto a net, found back through buffers and inverters
proc launcher {net} {
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Endpoint that a clock gate leaves unclocked, at its capture or its launch register
proc behind_clock_gate {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} { return 0 }
        if {[gated $inst]} { return 1 }
        set net [[$inst findITerm [string range $name [expr {[string last / $name] + 1}] end]] getNet]
    }
    set source [launcher $net]
    return [expr {$source ne "NULL" && [gated $source]}]
}

# Make every query in the constraints fail when it matches nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [format {
        set found [sdc_%1$s {*}$args]
        if {[llength $found] == 0} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}

# Read the mode's constraints and check that they time every endpoint
puts "check_setup: reading $::env(SCD_SDC)"
if {[catch {read_sdc $::env(SCD_SDC)} message]} {
    fail "$mode constraints: $message"
} else {
    estimate_parasitics -placement
    if {$mode eq "shift"} {
        # OpenSTA passes no clock edge through an ICG whose SE is held at 1, so the gated
        # registers are untimed in shift mode here although sign-off times them. Count those
        # apart and hold every other endpoint to the check.
        if {![check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks]} {
            fail "check_setup reports problems in mode $mode"
        }
        set gated 0
        set others {}
        foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
            foreach pin [lrange $error 1 end] {
                if {[behind_clock_gate $pin]} {
                    incr gated
                } else {
                    lappend others $pin
                }
            }
        }
        puts "check_setup: $gated endpoints behind clock gates are left to sign-off in mode $mode"
        if {[llength $others] > 0} {
            fail "[llength $others] unconstrained endpoints in mode $mode ([lrange $others 0 4])"
        }
    } elseif {![check_setup -verbose]} {
        fail "check_setup reports problems in mode $mode"
    }
}

# Check placement legality, macros included
puts "check_setup: checking placement"
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Check that every supply pin is on its net and that each grid is connected
puts "check_setup: checking supplies"
set block [ord::get_db_block]
set floating 0
set examples {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {[llength $examples] < 5} { lappend examples [$iterm getName] }
        }
    }
}
if {$floating > 0} {
    fail "$floating supply pins are not on a supply net of their kind ($examples)"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures > 0} {
    puts "check_setup: $failures checks failed"
    exit 1
}
puts "check_setup: PASS in mode $mode"
