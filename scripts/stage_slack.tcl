# Setup and hold slack of one stage's database

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set database $::env(SCD_ODB)
set spef [expr {[info exists ::env(SCD_SPEF)] ? $::env(SCD_SPEF) : ""}]
puts "stage_slack: reading $database"
read_db $database

# Time the tree once it is built, with its wires on M5 until routing
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef eq ""} {
    if {$tree} { set_wire_rc -clock -layer M5 }
    set estimate "placement"
} elseif {$spef eq "global_route"} {
    set estimate "global routes"
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set estimate "extraction"
}
read_sdc $::env(SCD_FUNC_SDC)
if {$spef eq ""} {
    estimate_parasitics -placement
} elseif {$spef eq "global_route"} {
    estimate_parasitics -global_routing
}

# Report the func mode at both corners
set setup [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
set hold_slow [worst_slack -corner slow -min]
puts [format "stage_slack: %s, %s, clock %s: setup %.1f ps (TNS %.1f ps) at slow, hold %.1f ps at fast and %.1f ps at slow" \
    [file tail $database] $estimate [expr {$tree ? "propagated" : "ideal"}] $setup $tns $hold $hold_slow]

# The two paths of release 1.1's review findings, at the slow corner: feat_ready into the
# drain, and the register interface's registers into the drain
proc worst_between {label from to} {
    set ends [find_timing_paths -path_delay max -corner slow -from $from -to $to \
        -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "stage_slack: $label: no path found"
        exit 1
    }
    set path_end [lindex $ends 0]
    puts [format "stage_slack: %s: %.1f ps into %s" $label [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
}
set drain [get_cells u_drain.*]
worst_between "feat_ready into u_drain" [get_ports feat_ready] $drain
worst_between "u_csr into u_drain" [get_cells u_csr.*] $drain
