# Floorplan and scan rules on the placed database

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source [file join [file dirname [info script]] check_common.tcl]
set results $::env(SCD_FLOW_RESULTS)
set placed [expr {[info exists ::env(SCD_PLACED_ODB)] ? $::env(SCD_PLACED_ODB) : "$results/3_place.odb"}]
set stage [expr {[info exists ::env(SCD_PLACEMENT)] ? $::env(SCD_PLACEMENT) : "detailed"}]
set failures 0
set checks 0

proc check {condition message} {
    upvar #0 failures failures checks checks
    incr checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "check_floorplan: ok    $message"
    } else {
        puts "check_floorplan: FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {a b} {
    return [expr {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]}]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} { return $inst }
    }
    error "no macro matches $pattern"
}

# Boxes {x0 y0 x1 y1} of a wire's segments, one for each pair of points that follow each other
# on a path, and one for each point that stands alone (a via at a path's start or end)
proc wire_segments {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set boxes {}
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$last eq ""} {
                lappend boxes [list $x $y $x $y]
            } else {
                lassign $last px py
                lappend boxes [list [expr {min($x, $px)}] [expr {min($y, $py)}] \
                    [expr {max($x, $px)}] [expr {max($y, $py)}]]
            }
            set last [list $x $y]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $boxes
}

# Side of the macro that holds its signal pins
proc pin_side {inst} {
    set box [$inst getBBox]
    set sums {N 0 S 0 E 0 W 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        dict incr sums N [expr {[$box yMax] - $y}]
        dict incr sums S [expr {$y - [$box yMin]}]
        dict incr sums E [expr {[$box xMax] - $x}]
        dict incr sums W [expr {$x - [$box xMin]}]
    }
    set best ""
    dict for {side total} $sums {
        if {$best eq "" || $total < [dict get $sums $best]} { set best $side }
    }
    return $best
}

# Follow a net back through buffers, inverters and clock gates to its input port
proc driving_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        switch -glob -- [[[$driver getInst] getMaster] getName] {
            ICG* { set net [[[$driver getInst] findITerm CLK] getNet] }
            BUF* - INV* - HB* { set net [[[$driver getInst] findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}

# Flow settings
puts "check_floorplan: settings from $::env(SCD_FLOW_OBJECTS)/vars.tcl"
set outline {}
foreach name {DIE_AREA CORE_AREA} {
    set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
    check {[llength $value] == 4} "$name fixes the outline ($value)"
    dict set outline $name $value
}
check {$::env(MAX_ROUTING_LAYER) eq "M7"} "MAX_ROUTING_LAYER is M7 ($::env(MAX_ROUTING_LAYER))"
check {$::env(SCD_SCAN_CHAINS) == 8} "eight scan chains are stitched ($::env(SCD_SCAN_CHAINS))"

# Utilization at the floorplan
puts "check_floorplan: reading $results/2_1_floorplan.odb"
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_1_floorplan.odb
set floorplan_block [[$floorplan getChip] getBlock]
set scale [expr {double([$floorplan_block getDbUnitsPerMicron])}]
set floorplan_core [$floorplan_block getCoreArea]
set core_area [expr {[$floorplan_core dx] / $scale * [$floorplan_core dy] / $scale}]
set cell_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] / $scale * [$master getHeight] / $scale}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check {abs($utilization - 52.0) < 1.0} [format "utilization at the floorplan is %.2f%% of %.1f um2" $utilization $core_area]

# Placed database
puts "check_floorplan: reading $placed, $stage placement"
read_db $placed
set block [ord::get_db_block]

# Legalize a global placement in memory
# Global placement leaves cells across the keep-out's edge, and detailed placement moves them
# out because no row enters it. Fixed cells stay where they are.
if {$stage eq "global"} {
    puts "check_floorplan: legalizing the global placement in memory"
    detailed_placement
}
set core [$block getCoreArea]
set die [$block getDieArea]
set width [$core dx]
set height [$core dy]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
puts [format "check_floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    [um $width] [um $height] [um [$die dx]] [um [$die dy]]]
foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set corners [lmap value [dict get $outline $name] { expr {round($value * [$block getDbUnitsPerMicron])} }]
    check {$corners eq [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} "the database keeps $name"
}
check {abs(double($width) / $height - 1.5) < 0.01} [format "core outline is 3:2 (%.4f)" [expr {double($width) / $height}]]
check {abs(double([$die dx]) / [$die dy] - 1.5) < 0.02} [format "die outline is 3:2 within 2%% (%.4f)" [expr {double([$die dx]) / [$die dy]}]]

# Keep-out
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
check {$keepout ne ""} "a hard placement blockage is present"
if {$keepout ne ""} {
    puts [format "check_floorplan: keep-out (%.3f %.3f) to (%.3f %.3f)" \
        [um [$keepout xMin]] [um [$keepout yMin]] [um [$keepout xMax]] [um [$keepout yMax]]]
    check {[$keepout xMax] == [$core xMax] && [$keepout yMax] == [$core yMax]} "keep-out sits in the north-east corner"
    check {abs([$keepout getDX] - $width / 5.0) <= $site_width} [format "keep-out is a fifth of the core width (%.3f um)" [um [$keepout getDX]]]
    check {abs([$keepout getDY] - $height / 4.0) <= $row_height} [format "keep-out is a quarter of the core height (%.3f um)" [um [$keepout getDY]]]

    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
    }
    check {[llength $intruders] == 0} "no cell lies in the keep-out ([llength $intruders] [lrange $intruders 0 4])"

    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} { incr rows }
    }
    check {$rows == 0} "no row enters the keep-out ($rows)"

    # Blockages must cover the keep-out on every signal layer; M1 and M2 may spare the edge rail.
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne $name} continue
            if {[$box xMin] <= [$keepout xMin] && [$box xMax] >= [$keepout xMax] &&
                [$box yMin] <= [$keepout yMin] + $row_height / 2 && [$box yMax] >= [$keepout yMax]} {
                set covered 1
            }
        }
        check {$covered} "routing blockage on $name covers the keep-out"
    }

    # A routed database's signal wires: each segment between two points of a path, and each
    # via's point, must stay out of the keep-out above the edge rail
    set wires 0
    set top [expr {[$keepout yMin] + $row_height / 2}]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        foreach box [wire_segments $wire] {
            lassign $box x0 y0 x1 y1
            if {$x1 > [$keepout xMin] && $y1 > $top} { incr wires }
        }
    }
    check {$wires == 0} "no signal wire enters the keep-out ($wires)"
}

# Pin sides
set edges {W 0 E 0 S 0 N 0}
set wrong {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} {
        set edge W
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge E
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge S
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge N
    } else {
        set edge none
    }
    if {$edge ne "none"} { dict incr edges $edge }
    switch -glob -- $name {
        vox_* - wgt_* { set expected W }
        feat_* - coord_* { set expected E }
        default { set expected S }
    }
    if {$edge ne $expected} {
        lappend wrong "$name on $edge"
    } elseif {$edge eq "E" && $keepout ne "" && [$box yMax] > [$keepout yMin]} {
        lappend wrong "$name beside the keep-out"
    }
    foreach pin [$bterm getBPins] {
        foreach pin_box [$pin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} { lappend wrong "$name above M7" }
        }
    }
}
puts "check_floorplan: pins by edge: $edges"
check {[llength $wrong] == 0} "every pin is on its edge ([llength $wrong] [lrange $wrong 0 4])"

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check {[llength $macros] == 10} "ten macros are placed ([llength $macros])"
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed ([$inst getPlacementStatus])"
    check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name is on the manufacturing grid"
    check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name lies in the core"
    foreach other $macros {
        if {$other ne $inst && [overlaps $box [$other getBBox]]} {
            check 0 "$name overlaps [$other getName]"
        }
    }
}

set psum {}
foreach index {0 1 2 3} { lappend psum [find_macro [format {u_psum\\?\[%d\\?\]} $index]] }
set hash {}
foreach index {0 1 2 3} { lappend hash [find_macro [format {u_hash_bank\\?\[%d\\?\]} $index]] }
set weight_even [find_macro {u_wgt_even}]
set weight_odd [find_macro {u_wgt_odd}]
set near $row_height

# Pairs of upright 256x128 SRAMs, back to back, the west one facing west
set pairs [list [list $weight_even $weight_odd] [lrange $psum 0 1] [lrange $psum 2 3]]
set sram_y [[$weight_even getBBox] yMin]
set previous_east ""
foreach pair $pairs {
    lassign $pair west_sram east_sram
    set west_box [$west_sram getBBox]
    set east_box [$east_sram getBBox]
    set west_name [$west_sram getName]
    set east_name [$east_sram getName]
    check {[$west_box getDY] > [$west_box getDX] && [$east_box getDY] > [$east_box getDX]} "$west_name and $east_name stand upright"
    check {[pin_side $west_sram] eq "W" && [pin_side $east_sram] eq "E"} "$west_name faces west and $east_name east ([pin_side $west_sram], [pin_side $east_sram])"
    check {[$east_box xMin] >= [$west_box xMax] && [$east_box xMin] - [$west_box xMax] < $site_width} "$east_name stands back to back with $west_name"
    check {[$west_box yMin] == $sram_y && [$east_box yMin] == $sram_y} "$west_name and $east_name share one row"
    if {$keepout ne ""} {
        check {[$east_box xMax] <= [$keepout xMin] || [$east_box yMax] <= [$keepout yMin]} "$east_name stays clear of the keep-out"
    }
    if {$previous_east ne ""} {
        check {[$west_box xMin] > [$previous_east xMax]} "$west_name lies east of the pair before it"
    }
    set previous_east $east_box
}

set column_x [[[lindex $hash 0] getBBox] xMin]
set previous ""
foreach inst $hash {
    set box [$inst getBBox]
    check {[pin_side $inst] eq "E"} "[$inst getName] faces east ([pin_side $inst])"
    check {[$box xMin] == $column_x} "[$inst getName] stands in the hash column"
    if {$previous ne ""} {
        check {[$previous yMin] - [$box yMax] >= 0 && [$previous yMin] - [$box yMax] < $near} "[$inst getName] is stacked under the bank above"
    }
    set previous $box
}
set column_top [[[lindex $hash 0] getBBox] yMax]
set column_bottom [[[lindex $hash 3] getBBox] yMin]
set column_east [[[lindex $hash 0] getBBox] xMax]
set micron [$block getDbUnitsPerMicron]
foreach {name gap minimum} [list \
    "west edge to hash column" [expr {$column_x - [$core xMin]}] 13.0 \
    "hash column to even weights" [expr {[[$weight_even getBBox] xMin] - $column_east}] 17.0 \
    "odd weights to u_psum\[0\]" [expr {[[[lindex $psum 0] getBBox] xMin] - [[$weight_odd getBBox] xMax]}] 17.0 \
    "u_psum\[1\] to u_psum\[2\]" [expr {[[[lindex $psum 2] getBBox] xMin] - [[[lindex $psum 1] getBBox] xMax]}] 17.0 \
    "u_psum\[3\] to east edge" [expr {[$core xMax] - [[[lindex $psum 3] getBBox] xMax]}] 17.0] {
    check {$gap >= $minimum * $micron} [format "channel %s is %.3f um, at least %.1f" $name [um $gap] $minimum]
}

# Scan chains
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
set bad_enable 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        check 0 "[$inst getName] is a plain flop ($master)"
    }
    if {![string match SDF* $master]} continue
    lappend scan_flops $inst
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr bad_enable }
}
check {$bad_enable == 0} "scan_en drives every SE pin ($bad_enable not)"

set chained [dict create]
for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set names [lmap load $loads { expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]} }]
            check 0 "chain $index branches or breaks after $length flops (loads: $names)"
            break
        }
        lassign [lindex $loads 0] kind target
        if {$kind eq "port"} {
            set ended [expr {$target eq "scan_out\[$index\]"}]
            check {$ended} "chain $index ends on $target"
            break
        }
        if {[dict exists $chained $target]} {
            check 0 "chain $index meets [$target getName] twice"
            break
        }
        dict set chained $target $index
        lappend clocks [driving_port [[$target findITerm CLK] getNet]]
        set last $target
        incr length
        set net [[$target findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    puts "check_floorplan: chain $index has $length flops on $clocks"
    check {[llength $clocks] == 1} "chain $index keeps to one clock ($clocks)"
    if {$last ne ""} {
        set first_stage [string match *rst_n [driving_port [[$last findITerm D] getNet]]]
        check {!$first_stage} "chain $index does not end on a synchronizer's first stage"
    }
}
# Leave out the spare flops that wait for their chains at global placement, with SI on a tie
# cell and QN open, because the flow stitches them in just before detailed placement
set waiting 0
if {$stage eq "global"} {
    foreach inst $scan_flops {
        if {[dict exists $chained $inst] || ![string match spare_* [$inst getName]]} continue
        set scan_input [[$inst findITerm SI] getNet]
        if {[[$inst findITerm QN] getNet] ne "NULL" || $scan_input eq "NULL" || [$scan_input getFirstOutput] eq "NULL"} continue
        if {[string match TIELO* [[[[$scan_input getFirstOutput] getInst] getMaster] getName]]} {
            incr waiting
        }
    }
    puts "check_floorplan: $waiting spare flops wait for their chains"
}
check {[dict size $chained] + $waiting == [llength $scan_flops]} "every scan flop is on a chain ([dict size $chained] of [llength $scan_flops], $waiting spares waiting)"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures > 0} {
    exit 1
}
