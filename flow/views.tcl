# Hand-off views

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
source [file join [file dirname [info script]] .. scripts keepout.tcl]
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
    set block [ord::get_db_block]
    set die [$block getDieArea]

    # Find the keep-out at the core's north-east corner and the shapes in it
    set keepout [keepout::find $block]
    if {$keepout eq ""} {
        utl::error FLW 711 "No placement blockage at the core's north-east corner."
    }
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    puts "views: keep-out ($keep_x0 $keep_y0) to ($keep_x1 $keep_y1)"
    set inside [keepout::shapes $block $keepout]

    # Take any instance there on every layer
    set cells {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $keep_x0 && [$box yMax] > $keep_y0} {
            lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    puts "views: [llength $cells] instances in the keep-out"

    # Write the tool's abstract, then replace its obstructions
    # Every layer is obstructed over the outline less the keep-out, and inside the keep-out only
    # where the database has a shape on that layer.
    puts "views: writing $views/scd.lef"
    write_abstract_lef -bloat_occupied_layers $views/scd_bloated.lef
    set outline [odb::subtractSet \
        [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
        [odb::newSetFromRect {*}$keepout]]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set input [open $views/scd_bloated.lef]
    set output [open $views/scd.lef w]
    set section ""
    while {[gets $input line] >= 0} {
        if {$section eq "" && [string trim $line] eq "OBS"} {
            set section obstructions
            set layers {}
            puts $output $line
            continue
        }
        if {$section eq ""} {
            puts $output $line
            continue
        }
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
            lappend layers $layer
            continue
        }
        if {[string trim $line] ne "END"} continue
        foreach layer $layers {
            set shapes [list $outline]
            if {[dict exists $inside $layer]} {
                lappend shapes {*}[dict get $inside $layer]
            }
            foreach cell $cells {
                lappend shapes [odb::newSetFromRect {*}$cell]
            }
            set rectangles [odb::getRectangles [odb::orSets $shapes]]
            puts "views: OBS $layer, [llength $rectangles] rectangles"
            puts $output "    LAYER $layer ;"
            foreach rect $rectangles {
                puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                    [expr {([$rect xMin] - [$die xMin]) / $micron}] [expr {([$rect yMin] - [$die yMin]) / $micron}] \
                    [expr {([$rect xMax] - [$die xMin]) / $micron}] [expr {([$rect yMax] - [$die yMin]) / $micron}]]
            }
        }
        puts $output $line
        set section ""
    }
    close $input
    close $output
    file delete $views/scd_bloated.lef
    exit
}

read_spef $source/6_final.spef

# Read the constraints without their port drivers
# write_timing_model would count the driving cell of the clock ports into every arc, so the
# model would read hold about 25 ps better than the layout has.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SCD_FUNC_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "views: writing $views/scd_$corner.lib"
write_timing_model -library_name scd_$corner -cell_name scd $views/scd_$corner.lib
