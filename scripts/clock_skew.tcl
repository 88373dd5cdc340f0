# Clock tree balance check

# Take the flow's variables from its objects folder, or from the environment of the stage that runs it
if {[info exists ::env(SCD_FLOW_OBJECTS)]} {
    source $::env(SCD_FLOW_OBJECTS)/vars.tcl
}
source $::env(PLATFORM_TCL)
set database $::env(SCD_ODB)
set failures 0

# Load the three corners
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners files [list $::env(SLOW_LIB_FILES) \
        [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] $::env(FAST_LIB_FILES)] {
    foreach lib $files {
        read_liberty -corner $corner $lib
    }
}
puts "clock_skew: reading $database"
read_db $database

# Take routed parasitics where they exist, the global routes' estimate when asked, and the
# placement estimate otherwise
if {[info exists ::env(SCD_SPEF)] && $::env(SCD_SPEF) eq "global_route"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
} elseif {[info exists ::env(SCD_SPEF)] && $::env(SCD_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SCD_SPEF)
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SCD_FUNC_SDC)

# The grade's periods (ps) bound the difference of the tree means to 5% of the core period
set periods [dict create]
foreach clock {core_clk reg_clk} {
    dict set periods $clock [get_property [get_clocks $clock] period]
}
set core_period [dict get $periods core_clk]
set limit [expr {[info exists ::env(SCD_SKEW_LIMIT)] ? $::env(SCD_SKEW_LIMIT) : 0.05 * $core_period}]
puts [format "clock_skew: periods core_clk %.1f reg_clk %.1f ps from %s" $core_period [dict get $periods reg_clk] $::env(SCD_FUNC_SDC)]

source [file join [file dirname [info script]] port_registers.tcl]

# Insertion of each port register's clock at every corner (ps), as the SDC helper measures it
# The two resets reach only the first stages of their synchronizers, and constraints/timing.sdc
# times those paths by set_max_delay -ignore_clock_latency, so those two registers' clock
# arrivals are outside the port budgets. Sign-off leaves them out of its count too.
report_worst_slack -max
set arrivals {}
foreach pin [port_registers {core_rst_n reg_rst_n}] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corner_times} [::clock_arrival::at_vertex $vertex rise] {
        dict for {corner time} $corner_times {
            dict lappend arrivals [list $clock $corner] [expr {$time * 1e12}]
        }
    }
}

# Compare the tree means and the port registers at each corner
puts [format "clock_skew: %-8s %10s %10s %10s %8s" corner core_clk reg_clk difference limit]
foreach corner $corners {
    set core [mean_clock_arrival core_clk $corner]
    set register [mean_clock_arrival reg_clk $corner]
    set difference [expr {$core - $register}]
    set verdict [expr {abs($difference) <= $limit ? "pass" : "FAIL"}]
    puts [format "clock_skew: %-8s %10.1f %10.1f %10.1f %8.1f %s" $corner $core $register $difference $limit $verdict]
    if {$verdict eq "FAIL"} { incr failures }

    foreach clock {core_clk reg_clk} mean [list $core $register] {
        if {![dict exists $arrivals [list $clock $corner]]} {
            puts "clock_skew: FAIL $clock has no port registers at $corner"
            incr failures
            continue
        }
        set times [dict get $arrivals [list $clock $corner]]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set offset [expr {max($high - $mean, $mean - $low)}]
        set port_limit [expr {max(0.05 * [dict get $periods $clock], 30.0)}]
        set verdict [expr {$offset <= $port_limit ? "pass" : "FAIL"}]
        puts [format "clock_skew: %-8s %-8s %4d port registers, insertion %.1f to %.1f, skew %.1f, %.1f from the mean (limit %.1f) %s" \
            $corner $clock [llength $times] $low $high [expr {$high - $low}] $offset $port_limit $verdict]
        if {$verdict eq "FAIL"} { incr failures }
    }
}

if {$failures > 0} {
    puts "clock_skew: FAIL, $failures checks out of limit"
    exit 1
}
puts "clock_skew: PASS"
