# Keep-out and macro placement

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a coordinate down onto a grid that starts at origin
proc snap_down {value origin pitch} {
    return [expr {$origin + (($value - $origin) / $pitch) * $pitch}]
}

# Round a coordinate up onto a grid that starts at origin
proc snap_up {value origin pitch} {
    return [expr {$origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch}]
}

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 101 "Expected one macro matching $pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

# Side of the macro that holds its signal pins, from the placed pin shapes
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {N 0 S 0 E 0 W 0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict incr sums N [expr {[$box yMax] - $y}]
        dict incr sums S [expr {$y - [$box yMin]}]
        dict incr sums E [expr {[$box xMax] - $x}]
        dict incr sums W [expr {$x - [$box xMin]}]
        incr count
    }
    set best ""
    dict for {side total} $sums {
        if {$best eq "" || $total < [dict get $sums $best]} { set best $side }
    }
    return $best
}

proc place_on_grid {inst orient x y expected_side} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    $inst setOrient $orient
    set x [snap_down $x [$core xMin] [$site getWidth]]
    $inst setLocation $x $y

    # Lower the macro onto the M4 track grid
    # Its M4 pins are 24 nm tall and M4 wires must stay on their tracks. Pins 6 nm off the
    # tracks can only be left by a via, and a column of such vias stopped detailed routing
    # along the hash column (DRT-0255).
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    lassign [$grid getGridY] track_origin next_track
    set pitch [expr {$next_track - $track_origin}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set offset [expr {($center - $track_origin) % $pitch}]
        $inst setLocation $x [expr {$y - $offset}]
        break
    }
    $inst setPlacementStatus LOCKED
    set side [pin_side $inst]
    if {$side ne $expected_side} {
        utl::error FLW 102 "[$inst getName] in $orient has its pins on side $side, expected $expected_side."
    }
    set box [$inst getBBox]
    utl::info FLW 103 [format "%-48s %-4s (%.3f %.3f) to (%.3f %.3f), pins %s" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $side]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set width [expr {$core_x1 - $core_x0}]
set height [expr {$core_y1 - $core_y0}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set channel [dbu 14.0]

# Size the keep-out on the site and row grid
set keepout_x0 [expr {$core_x1 - ($width / 5 / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y1 - ($height / 4 / $row_height) * $row_height}]
utl::info FLW 104 [format "Core %.3f x %.3f um, keep-out (%.3f %.3f) to (%.3f %.3f)" \
    [microns $width] [microns $height] [microns $keepout_x0] [microns $keepout_y0] \
    [microns $core_x1] [microns $core_y1]]

# Block placement in the keep-out
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $core_x1 $core_y1

# Block signal routing from the keep-out to the die edge
# The M1 and M2 blockages start half a row higher, so that the rail on the keep-out's south
# edge still feeds the row below it.
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set bottom [expr {$name in {M1 M2} ? $keepout_y0 + $row_height / 2 : $keepout_y0}]
    odb::dbObstruction_create $block $layer $keepout_x0 $bottom [$die xMax] [$die yMax]
}

# Cut the rows back to the keep-out's west edge
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} continue
    set name [$row getName]
    set row_site [$row getSite]
    lassign [$row getOrigin] x y
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {min([$row getSiteCount], ($keepout_x0 - $x) / $spacing)}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
    }
}

# Find the macros
set psum {}
foreach index {0 1 2 3} {
    lappend psum [find_macro [format {u_psum\\?\[%d\\?\]} $index]]
}
set hash {}
foreach index {0 1 2 3} {
    lappend hash [find_macro [format {u_hash_bank\\?\[%d\\?\]} $index]]
}
set weight_even [find_macro {u_wgt_even}]
set weight_odd [find_macro {u_wgt_odd}]

# Measure the macro outlines
set sram_master [[lindex $psum 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]
set hash_master [[lindex $hash 0] getMaster]
set hash_width [$hash_master getWidth]
set hash_height [$hash_master getHeight]

# Stack the hash banks in one column on the axis, a channel from the west edge
set axis [snap_down [expr {($core_y0 + $core_y1) / 2}] $core_y0 $row_height]
set hash_x [expr {$core_x0 + $channel}]
# Leave two M4 tracks between banks, because a bank's lowest pin lies 48 nm above its edge and
# its wire broke the M4 spacing to the bank below when they abutted (run 5).
set bank_gap [dbu 0.096]
set hash_top [expr {$axis + 2 * $hash_height + $bank_gap}]
foreach inst $hash {
    place_on_grid $inst MY $hash_x [expr {$hash_top - $hash_height}] E
    set hash_top [expr {[[$inst getBBox] yMin] - $bank_gap}]
}
set column [[lindex $hash 0] getBBox]
set column_east [$column xMax]

# Share the width east of the column among four equal pin channels and three pairs
# The 256x128 SRAMs stay upright, because their M4 pins on a turned macro lie on an edge that
# no M4 track enters, and global routing then finds no access point.
set pair_width [expr {2 * $sram_width + $site_width}]
set gap [snap_down [expr {($core_x1 - $column_east - 3 * $pair_width) / 4}] 0 $site_width]

# Center the pairs on the axis, but keep their halos a row below the keep-out
# A halo that reaches the last row under the keep-out cuts the supply rail along its south
# edge, and the piece east of the second partial-sum pair then has no strap to connect to.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set sram_top [expr {min($axis + $sram_height / 2, $keepout_y0 - [dbu $halo_y] - $row_height)}]
set sram_y [snap_down [expr {$sram_top - $sram_height}] $core_y0 $row_height]
utl::info FLW 105 [format "SRAM pairs from %.3f to %.3f um, channels %.3f um" \
    [microns $sram_y] [microns [expr {$sram_y + $sram_height}]] [microns $gap]]

# Place each pair back to back, the west SRAM facing west and the east one facing east
set pairs [list \
    [list $weight_even $weight_odd] \
    [list [lindex $psum 0] [lindex $psum 1]] \
    [list [lindex $psum 2] [lindex $psum 3]]]
set pair_x [expr {$column_east + $gap}]
foreach pair $pairs {
    lassign $pair west_sram east_sram
    place_on_grid $west_sram R0 $pair_x $sram_y W
    place_on_grid $east_sram MY [snap_up [[$west_sram getBBox] xMax] $core_x0 $site_width] $sram_y E
    set pair_x [expr {[[$east_sram getBBox] xMax] + $gap}]
}
set last_east [[[lindex $psum 3] getBBox] xMax]

# Check the channels against their minimum widths
set channels [list \
    "west edge to hash column" [expr {[$column xMin] - $core_x0}] 13.0 \
    "hash column to even weights" [expr {[[$weight_even getBBox] xMin] - $column_east}] 17.0 \
    "odd weights to u_psum\[0\]" [expr {[[[lindex $psum 0] getBBox] xMin] - [[$weight_odd getBBox] xMax]}] 17.0 \
    "u_psum\[1\] to u_psum\[2\]" [expr {[[[lindex $psum 2] getBBox] xMin] - [[[lindex $psum 1] getBBox] xMax]}] 17.0 \
    "u_psum\[3\] to east edge" [expr {$core_x1 - $last_east}] 17.0]
foreach {name gap minimum} $channels {
    utl::info FLW 106 [format "Channel %-28s %.3f um" $name [microns $gap]]
    if {$gap < [dbu $minimum]} {
        utl::error FLW 107 [format "Channel %s is %.3f um, under %.1f um." $name [microns $gap] $minimum]
    }
}

