# Even weight SRAM facing south

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_wgt_even* [$inst getName]]} {
        set before [$inst getBBox]
        set x [$before xMin]
        set y [$before yMin]
        $inst setPlacementStatus PLACED
        $inst setOrient MXR90
        set after [$inst getBBox]
        lassign [$inst getLocation] location_x location_y
        $inst setLocation [expr {$location_x + $x - [$after xMin]}] [expr {$location_y + $y - [$after yMin]}]
        $inst setPlacementStatus LOCKED
    }
}
write_db $::env(SCD_PLACED_OUT)
