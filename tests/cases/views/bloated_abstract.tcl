# Abstract obstructed over the whole outline

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
read_db $::env(SCD_VIEW_SOURCE)/6_final.odb

# Write the abstract as the tool bloats it, keep-out included
puts "bloated_abstract: writing $::env(SCD_VIEWS)/scd.lef"
write_abstract_lef -bloat_occupied_layers $::env(SCD_VIEWS)/scd.lef
