# Worst paths before routing

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set stage [expr {[info exists ::env(SCD_STAGE)] ? $::env(SCD_STAGE) : "3_place"}]
read_db $::env(SCD_FLOW_RESULTS)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the built tree with its clock wires on M5
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
    set_wire_rc -clock -layer M5
}
read_sdc $::env(SCD_FUNC_SDC)
estimate_parasitics -placement

# Summarize both corners
report_worst_slack -max
report_tns
report_worst_slack -min

# List the worst endpoints and expand the worst paths at the slow corner
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 -unique_paths_to_endpoint -format summary
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout input_pin} -digits 1
report_checks -path_delay min -corner fast -group_path_count 3 -format end
