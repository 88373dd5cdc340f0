# Port buffers at their pins

# Global placement leaves a port buffer between its pin and its logic, so the port's own
# driver, or an output buffer, drives the long wire. Each buffer on a port's net is moved
# next to its pin here, and detailed placement then legalizes it there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
set moved 0
set longest 0

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {core_clk reg_clk}} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} continue

    # Keep the buffer inside the core, half a micron from its edge
    set x [expr {min(max($pin_x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($pin_y, [$core yMin] + $margin), [$core yMax] - $margin)}]

    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [$inst getLocation] old_x old_y
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        set new_x [expr {min($x, [$core xMax] - $margin - $width)}]
        set new_y [expr {min($y, [$core yMax] - $margin - $height)}]
        $inst setLocation $new_x $new_y
        $inst setPlacementStatus PLACED
        set distance [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
        set longest [expr {max($longest, $distance)}]
        incr moved
    }
}

utl::info FLW 701 [format "Moved %d port buffers to their pins, the farthest by %.1f um." \
    $moved [expr {$longest / double([$block getDbUnitsPerMicron])}]]

# Size the moved buffers and buffer their long wires before legalization
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design

# Stitch the spare flops into the chains
source [file join [file dirname [info script]] spare_stitch.tcl]
