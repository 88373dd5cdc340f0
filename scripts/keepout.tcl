# The keep-out and the database's shapes in it
# flow/views.tcl writes these shapes into the abstract's obstructions, and
# scripts/view_figures.tcl compares the abstract with them.

namespace eval keepout {}

# The keep-out as {x0 y0 x1 y1} in database units, or {} where there is no placement blockage
# at the core's north-east corner
# The free area runs on to the die's corner, as far as the routing blockages reach.
proc keepout::find {block} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set keepout {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]} {
            set keepout [list [$box xMin] [$box yMin] [$die xMax] [$die yMax]]
        }
    }
    return $keepout
}

# A rectangle clipped to the keep-out, as a list of one shape set, or an empty list outside it
proc keepout::clip {keepout x0 y0 x1 y1} {
    lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
    if {$x1 <= $keep_x0 || $y1 <= $keep_y0 || $x0 >= $keep_x1 || $y0 >= $keep_y1} {
        return {}
    }
    return [list [odb::newSetFromRect [expr {max($x0, $keep_x0)}] [expr {max($y0, $keep_y0)}] \
        [expr {min($x1, $keep_x1)}] [expr {min($y1, $keep_y1)}]]]
}

# Add a rectangle on one layer to the shapes by layer, clipped to the keep-out
proc keepout::add {shapes_name keepout layer x0 y0 x1 y1} {
    upvar 1 $shapes_name shapes
    set clipped [clip $keepout $x0 $y0 $x1 $y1]
    if {[llength $clipped] > 0} {
        dict lappend shapes $layer {*}$clipped
    }
}

# Add a via's boxes at (x, y) to the shapes by layer
proc keepout::add_via {shapes_name keepout via x y} {
    upvar 1 $shapes_name shapes
    foreach box [$via getBoxes] {
        add shapes $keepout [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
}

# Every supply and signal shape that reaches into the keep-out, vias included, clipped to it,
# as a dict from layer name to a list of shape sets
proc keepout::shapes {block keepout} {
    set shapes [dict create]

    # The supply straps and rails with their vias
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} {
                        set via [$sbox getBlockVia]
                    }
                    add_via shapes $keepout $via {*}[$sbox getViaXY]
                } else {
                    add shapes $keepout [[$sbox getTechLayer] getName] \
                        [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }

    # The signal routing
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
                    add_via shapes $keepout $via {*}[$shape getViaXY]
                } else {
                    add shapes $keepout [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    return $shapes
}
