# Power grid checks

# Only fixed instances have a place before global placement.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Check that no supply shape below M8 enters the keep-out
set block [ord::get_db_block]
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
set inside 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [[$via getBottomLayer] getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {$layer in {M8 M9}} continue
            if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
                [$box yMax] > [$keepout yMin] + $half_row &&
                [$box yMin] < [$keepout yMax]} {
                incr inside
            }
        }
    }
}
if {$inside > 0} {
    utl::error FLW 401 "$inside supply shapes below M8 lie in the keep-out."
}
utl::info FLW 402 "No supply shape below M8 lies in the keep-out."

# Lower the M1 and M2 blockages onto the keep-out's edge rail
# The floorplan starts them half a row above the keep-out's south edge, because pdngen leaves
# out the rail that a blockage touches. Once the grid is built they are moved down to the rail's
# top edge. Left half a row up, they kept a strip of free M2 tracks under the M3 blockage, where
# the router dropped vias whose M3 enclosure ended inside that blockage and left two shorts.
set edge_rail_top ""
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
            if {[$box yMin] <= [$keepout yMin] && [$box yMax] >= [$keepout yMin] && [$box xMax] > [$keepout xMin]} {
                set edge_rail_top [expr {$edge_rail_top eq "" ? [$box yMax] : max($edge_rail_top, [$box yMax])}]
            }
        }
    }
}
if {$edge_rail_top eq ""} {
    utl::error FLW 403 "No M2 rail runs along the keep-out's south edge."
}
set lowered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$layer getName] in {M1 M2} && [$box xMin] == [$keepout xMin]} {
        lappend lowered [list $obstruction $layer [$box xMin] $edge_rail_top [$box xMax] [$box yMax]]
    }
}
if {[llength $lowered] != 2} {
    utl::error FLW 405 "Found [llength $lowered] M1 and M2 blockages at the keep-out, not two."
}
foreach entry $lowered {
    lassign $entry obstruction layer x0 y0 x1 y1
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
}
utl::info FLW 404 [format "M1 and M2 blockages of the keep-out start at the edge rail's top, %.3f um." \
    [expr {$edge_rail_top / double([$block getDbUnitsPerMicron])}]]

# Cut the edge row back to the keep-out's west edge
# pdngen leaves the rail along the keep-out's south edge without M2 to M5 via stacks east of
# the keep-out's west edge, since their M3 and M4 pads would reach into the blockages. Cells in
# that stretch drew VDD along 45 um of M1 and M2 from the west and read a 2.08% drop at 1.2 GHz
# (run 24). The grid is already built, so the rails stay and only the sites and taps go.
set cut_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] != [$keepout yMin] || [$box xMax] <= [$keepout xMin]} continue
    set name [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([$keepout xMin] - $x) / $spacing}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
    incr cut_rows
}
if {$cut_rows != 1} {
    utl::error FLW 406 "Found $cut_rows rows along the keep-out's south edge, not one."
}

set cut_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box yMax] == [$keepout yMin] && [$box xMax] > [$keepout xMin]} {
        odb::dbInst_destroy $inst
        incr cut_taps
    }
}
utl::info FLW 407 [format "Edge row under the keep-out ends at %.3f um, %d taps removed." \
    [expr {[$keepout xMin] / double([$block getDbUnitsPerMicron])}] $cut_taps]
