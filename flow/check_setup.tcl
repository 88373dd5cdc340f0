# Placed design checks for CI

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
set results $::env(SCD_FLOW_RESULTS)
set placed [expr {[info exists ::env(SCD_PLACED_ODB)] ? $::env(SCD_PLACED_ODB) : "$results/3_place.odb"}]
set stage [expr {[info exists ::env(SCD_PLACEMENT)] ? $::env(SCD_PLACEMENT) : "detailed"}]
set parts [expr {[info exists ::env(SCD_CHECKS)] ? $::env(SCD_CHECKS) : "constraints placement supplies"}]
set failures 0

proc fail {message} {
    upvar failures failures
    puts "check_setup: FAIL $message"
    incr failures
}

# Load both corners and the placed database
if {"constraints" in $parts} {
    source $::env(PLATFORM_TCL)
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
}
puts "check_setup: checking $parts on $placed, $stage placement"
read_db $placed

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
if {"constraints" in $parts} {
    set mode $::env(SCD_MODE)
    puts "check_setup: reading $::env(SCD_SDC)"
    if {[catch {read_sdc $::env(SCD_SDC)} message]} {
        fail "$mode constraints: $message"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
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
}

# Legalize a global placement in memory
# Its cells overlap and sit off the sites and rails until detailed placement, so the macros,
# taps, rows and supply pins are judged as detailed placement will leave them.
if {$stage eq "global" && ("placement" in $parts || "supplies" in $parts)} {
    puts "check_setup: legalizing the global placement in memory"
    if {[catch {detailed_placement} message]} {
        fail "detailed_placement: $message"
    }
}

# Check placement legality, macros included
if {"placement" in $parts} {
    puts "check_setup: checking placement"
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }
}

# Check that every supply pin is on its net and that each grid is connected
if {"supplies" in $parts} {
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
    # Leave out the grid check, about a minute a net, once a pin is off its net, because the
    # verdict is already a failure.
    if {$floating > 0} {
        fail "$floating supply pins are not on a supply net of their kind ($examples)"
    } else {
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message]} {
                fail "check_power_grid $net: $message"
            }
        }
    }
}

if {$failures > 0} {
    puts "check_setup: $failures checks failed"
    exit 1
}
puts "check_setup: PASS, $parts"
