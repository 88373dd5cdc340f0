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
