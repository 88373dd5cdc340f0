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
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    # Find the keep-out at the core's north-east corner
    # The free area runs on to the die's corner, as far as the routing blockages reach.
    set keepout ""
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
            set keepout [list [$box xMin] [$box yMin] [$die xMax] [$die yMax]]
        }
    }
    if {$keepout eq ""} {
        utl::error FLW 711 "No placement blockage at the core's north-east corner."
    }
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    puts "views: keep-out ($keep_x0 $keep_y0) to ($keep_x1 $keep_y1)"

    # Collect every shape that reaches into the keep-out, clipped to it
    set inside [dict create]
    proc keep_shape {layer x0 y0 x1 y1} {
        lassign $::keepout keep_x0 keep_y0 keep_x1 keep_y1
        if {$x1 <= $keep_x0 || $y1 <= $keep_y0 || $x0 >= $keep_x1 || $y0 >= $keep_y1} return
        dict lappend ::inside $layer [odb::newSetFromRect [expr {max($x0, $keep_x0)}] \
            [expr {max($y0, $keep_y0)}] [expr {min($x1, $keep_x1)}] [expr {min($y1, $keep_y1)}]]
    }
    proc keep_via {via x y} {
        foreach box [$via getBoxes] {
            keep_shape [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
        }
    }

    # Take the supply straps and rails with their vias
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    keep_via $via {*}[$sbox getViaXY]
                } else {
                    keep_shape [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }

    # Take the signal routing
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set walker [odb::dbWirePathItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        $walker begin $wire
        while {[$walker getNextPath $path]} {
            while {[$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    keep_via $via {*}[$shape getViaXY]
                } else {
                    keep_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }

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
read_sdc $::env(SCD_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

puts "views: writing $views/scd_$corner.lib"
write_timing_model -library_name scd_$corner -cell_name scd $views/scd_$corner.lib
