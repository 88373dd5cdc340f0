# Hand-off views

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
set source $::env(SCD_VIEW_SOURCE)
set views $::env(SCD_VIEWS)
set corner $::env(SCD_VIEW_CORNER)

# Load one corner only, because with several loaded the fast model takes the slow clock-to-output
set libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
if {$corner ne "layout"} {
    foreach lib [dict get $libraries $corner] {
        read_liberty $lib
    }
}
read_db $source/6_final.odb

# Write the abstract from the layout session
if {$corner eq "layout"} {
    puts "views: writing $views/scd.lef"
    write_abstract_lef -bloat_occupied_layers $views/scd.lef
    exit
}

read_spef $source/6_final.spef

# Read the constraints without their port drivers
# write_timing_model would count the driving cell of the clock ports into every arc, so the
# model would read hold about 25 ps better than the layout has.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SCD_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "views: writing $views/scd_$corner.lib"
write_timing_model -library_name scd_$corner -cell_name scd $views/scd_$corner.lib
