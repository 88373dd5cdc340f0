# Coordinate output queue placement

# Place the coordinate output queue in channel D, below the keep-out, and hold it there
# coord_ready drives the load enable of the coordinate output register and the queue's read
# side directly, within 490 ps. Placed freely, the queue stays beside the hash column about
# 120 um from the pins (review row S7), so its registers are set on legal sites at the east
# edge and kept FIRM through global and detailed placement. The crossing from the hash unit
# is then the queue's write, a register-to-register path. A placement region would do the
# same, but the global placer counts the keep-out's blockage inside every region and
# diverges (GPL-0305).
set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Channel D lies between the last SRAM and the core's east edge
set last_east 0
set keepout_y0 [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set last_east [expr {max($last_east, [[$inst getBBox] xMax])}]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout_y0 [expr {min($keepout_y0, [[$blockage getBBox] yMin])}]
    }
}
# Stay 3 um from the SRAM, clear of its 2 um halo
set x0 [expr {$last_east + round(3.0 * $scale)}]
set x1 [expr {$x0 + round(9.0 * $scale)}]
set y1 [expr {$keepout_y0 - $row_height}]
set y0 [expr {$y1 - round(22.0 * $scale)}]

# Collect the queue's registers in bit order, so that each output bit sits by its entries
set queue {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_hash_unit\.coord_(entry|data|valid|read|write|count)(\[|\$)} $name]} {
        set bit [lindex [regexp -all -inline {\[(\d+)\]} $name] end]
        lappend queue [list [expr {$bit eq "" ? -1 : $bit}] $name $inst]
    }
}
if {[llength $queue] == 0} {
    utl::error FLW 131 "No register of the coordinate output queue was found."
}
set queue [lsort -integer -index 0 [lsort -index 1 $queue]]

# Find the free sites of the rows in the channel
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && [$inst getPlacementStatus] ne "NONE"} {
        set box [$inst getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
        lappend rows [list [$box yMin] $row]
    }
}
set rows [lsort -integer -index 0 $rows]

# Fill every other site span of every row from the east, leaving room for the enable logic
set width [[[lindex $queue 0 2] getMaster] getWidth]
set step [expr {(2 * $width + $site_width - 1) / $site_width * $site_width}]
set slots {}
foreach entry $rows {
    lassign $entry y row
    lassign [$row getOrigin] row_x row_y
    for {set x [expr {$x1 - $width}]} {$x >= $x0} {incr x -$step} {
        set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
        set clear 1
        foreach box $fixed {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $row_height > $by0} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots [list $x $y [$row getOrient]]
        }
    }
}
if {[llength $slots] < [llength $queue]} {
    utl::error FLW 132 "Channel D has [llength $slots] free sites for [llength $queue] queue registers."
}

# Spread the registers over the slots from north to south
set count [llength $queue]
set stride [expr {double([llength $slots]) / $count}]
set index 0
foreach entry $queue {
    lassign [lindex $slots [expr {int($index * $stride)}]] x y orient
    set inst [lindex $entry 2]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
}
utl::info FLW 133 [format "Placed %d coordinate queue registers in (%.3f %.3f) to (%.3f %.3f)" $count \
    [expr {$x0 / double($scale)}] [expr {$y0 / double($scale)}] [expr {$x1 / double($scale)}] [expr {$y1 / double($scale)}]]
