# Routed database repair

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
set results $::env(SCD_FLOW_RESULTS)
set eco_results $::env(SCD_ECO_RESULTS)
set eco_reports $::env(SCD_ECO_REPORTS)

# Load the routed database with its extraction at both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SCD_ROOT)/flow/layer_rc.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}

# Read the flow constraints on the extracted tree
# Sourced after the extraction, the port budgets follow the routed tree's mean arrival, as
# they do at sign-off. scan_en stays free for the shift paths' hold repair and leaves setup
# repair for the reason given in the clock-tree hook.
set ::clock_tree_built 1
source $::env(SCD_ROOT)/constraints/scd.sdc
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

proc report_state {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators -max_count 5
}
report_state "before repair"

# Record every instance, so that only new and changed cells move and get new wires
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew, capacitance, setup and hold on the routed parasitics
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Legalize with the unchanged cells locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
# New and resized cells keep a site free on each side, so that they take no pin access from
# the routed cells around them (the router stopped with DRT-1231 on an untouched scan enable
# pin beside a new hold buffer).
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
utl::info FLW 801 "[llength $changed] cells are new, resized or moved."

# Take the wires off every net on a changed cell and route them again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}

# Route again, too, every net that the flow's detailed route left with a violation
set drc_report $::env(SCD_FLOW_REPORTS)/5_route_drc.rpt
if {![file exists $drc_report]} {
    utl::error FLW 807 "The detailed route's violation report $drc_report is missing."
}
set input [open $drc_report]
set violations [read $input]
close $input
set violating {}
foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 808 "No net $name, named in $drc_report."
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
    lappend violating [$net getName]
}
utl::info FLW 809 "[llength [lsort -unique $violating]] nets with routing violations: [lsort -unique $violating]"

foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 802 "Rerouting [dict size $nets] nets."
global_route -end_incremental

# Write the repaired and globally routed database, which flow/eco_route.tcl routes in detail
# in a session of its own. A detailed route that stops takes the wires of the whole database
# with it, so each attempt starts again from this database.
write_db $eco_results/6_0_eco_grt.odb
write_sdc -no_timestamp $eco_results/6_0_eco_grt.sdc
report_state "after repair, on the estimate of the changed nets"
