# Detailed routing of the ECO stage

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
set eco_results $::env(SCD_ECO_RESULTS)
set eco_reports $::env(SCD_ECO_REPORTS)
set round $::env(SCD_ECO_ROUND)

read_db $eco_results/6_0_eco_${round}_grt.odb
# The routing layers come from the global-routing settings.
source $::env(FASTROUTE_TCL)

# Take the wires off the nets of every pin that an earlier attempt found without an access
# point, and route them again globally
# The router can stop with DRT-1231 on an untouched pin whose access points the wires around
# it now cover (seen on a scan enable pin beside the hash column). Routed from scratch, the
# net reaches the pin.
set stuck_file $eco_reports/6_0_eco_${round}_stuck_pins.txt
if {[file exists $stuck_file]} {
    set block [ord::get_db_block]
    set nets [dict create]
    set input [open $stuck_file]
    foreach pin [split [string trim [read $input]] "\n"] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            utl::error FLW 811 "No instance for the pin $pin named by the router."
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
        }
    }
    close $input
    global_route -start_incremental
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    utl::info FLW 812 "Rerouting [dict size $nets] nets of pins that the router could not reach."
}

detailed_route -output_drc $eco_reports/6_0_eco_${round}_drc.rpt -verbose 1

# Fill and tie the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the round's routed database, which the make rule extracts and times
write_db $eco_results/6_0_eco_${round}_route.odb
