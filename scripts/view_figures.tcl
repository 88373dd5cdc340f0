# Figures of the hand-off views

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source [file join [file dirname [info script]] keepout.tcl]
set views $::env(SCD_VIEWS)
set corners {slow typical fast}
set load $::env(SCD_FIGURES_LOAD)
set output [open $::env(SCD_FIGURES_OUT) w]

proc say {line} {
    puts "view_figures: $line"
    puts $::output "view_figures: $line"
}

proc fail {line} {
    say "FAIL $line"
    close $::output
    exit 1
}

# Check that every view is written
say "reading the views in $views"
foreach name $::env(SCD_VIEW_FILES) {
    set path [file join $views $name]
    if {![file isfile $path]} {
        fail "$name is missing"
    }
    if {[file size $path] == 0} {
        fail "$name is empty"
    }
    say [format "%-18s %12d bytes" $name [file size $path]]
}

# Read the database of the views and the abstract
read_db [file join $::env(SCD_VIEW_SOURCE) 6_final.odb]
read_lef -library [file join $views scd.lef]
set master [[ord::get_db] findMaster scd]
if {$master eq "NULL"} {
    fail "scd.lef holds no macro scd"
}
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [$master getWidth]
set height [$master getHeight]
say [format "outline %.3f x %.3f um, %.1f um2 (LEF SIZE)" \
    [expr {$width / $scale}] [expr {$height / $scale}] [expr {$width * $height / $scale / $scale}]]

# Count the signal pins by edge and layer, with their span along the edge
set pins [dict create]
set spans [dict create]
set supplies [dict create]
foreach mterm [$master getMTerms] {
    set type [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                dict incr supplies "[$mterm getName] $layer"
                continue
            }
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == $width} {
                set edge east
            } elseif {[$box yMin] == 0} {
                set edge south
            } elseif {[$box yMax] == $height} {
                set edge north
            } else {
                set edge inside
            }
            dict incr pins "$edge $layer"
            if {$edge in {west east}} {
                set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]
            } else {
                set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]
            }
            if {![dict exists $spans "$edge $layer"]} {
                dict set spans "$edge $layer" [list $along $along]
            }
            lassign [dict get $spans "$edge $layer"] low high
            dict set spans "$edge $layer" [list [expr {min($low, $along)}] [expr {max($high, $along)}]]
        }
    }
}
say [format "%-8s %-6s %6s %9s %9s" edge layer pins "from um" "to um"]
set total 0
foreach edge {west east south north inside} {
    foreach key [lsort [dict keys $pins "$edge *"]] {
        say [format "%-8s %-6s %6d %9.3f %9.3f" {*}$key [dict get $pins $key] {*}[dict get $spans $key]]
        incr total [dict get $pins $key]
    }
}
say [format "%-15s %6d" total $total]
foreach key [lsort [dict keys $supplies]] {
    say [format "%-8s %-6s %6d shapes" {*}$key [dict get $supplies $key]]
}
set layers {}
foreach box [$master getObstructions] {
    lappend layers [[$box getTechLayer] getName]
}
say "obstructions on [join [lsort -unique $layers] { }]"

# Find the keep-out in the database
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout [keepout::find $block]
if {$keepout eq ""} {
    fail "no placement blockage at the core's north-east corner in [$block getName]"
}
say [format "keep-out (%.3f %.3f) to (%.3f %.3f) um, from the placement blockage to the die corner" \
    {*}[lmap value $keepout {expr {$value / $scale}}]]

# Collect the database's shapes in the keep-out by layer
set inside [keepout::shapes $block $keepout]
set cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $keepout 0] && [$box yMax] > [lindex $keepout 1]} {
        incr cells
        foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
            keepout::add inside $keepout $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
say "$cells instances in the keep-out"

# Compare the abstract's obstructions with those shapes
# Signal routing is kept out on M1 to M7 only, so M8 and M9 are reported and not judged.
proc area {shapes} {
    set total 0
    foreach rect [odb::getRectangles $shapes] {
        set total [expr {$total + double([$rect dx]) * [$rect dy]}]
    }
    return [expr {$total / $::scale / $::scale}]
}
set region [odb::newSetFromRect {*}$keepout]
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [odb::newSetFromRect \
        [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
}
say "keep-out [format %.1f [area $region]] um2, by layer (um2)"
say [format "%-8s %12s %12s %12s" layer obstruction database excess]
set excessive {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    dict lappend obstructions $layer
    dict lappend inside $layer
    set blocked [odb::andSet [odb::orSets [dict get $obstructions $layer]] $region]
    set real [odb::orSets [dict get $inside $layer]]
    set excess [area [odb::subtractSet $blocked $real]]
    say [format "%-8s %12.3f %12.3f %12.3f" $layer [area $blocked] [area $real] $excess]
    if {$excess > 0 && $layer ni {M8 M9}} {
        lappend excessive $layer
    }
}
if {[llength $excessive] > 0} {
    fail "scd.lef obstructs the keep-out beyond the database's shapes on [join $excessive { }]"
}

# Read the arcs of every port from one Liberty model
# The models are written by write_timing_model, one attribute or group opener to a line.
proc read_arcs {path} {
    set arcs [dict create]
    set file [open $path]
    set pin ""
    set table ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
            dict set arcs $pin direction $direction
        } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> clock]} {
            dict set arcs $pin clock $clock
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            set table ""
        } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> numbers]} {
            if {$table ni {cell_rise cell_fall rise_constraint fall_constraint}} continue
            set entries {}
            if {[dict exists $arcs $pin $type]} {
                set entries [dict get $arcs $pin $type]
            }
            lappend entries [list $table $index [split [string map {" " ""} $numbers] ,]]
            dict set arcs $pin $type $entries
        }
    }
    close $file
    return $arcs
}

# Look up a table at one load
# Below the first index the value is extrapolated from the first two points, as the timer does.
proc lookup {table load} {
    lassign $table name index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    set segment 0
    while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
        incr segment
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Take the worst of the rise and fall tables of one arc on a port
proc arc_value {arcs port type load {tables {cell_rise cell_fall rise_constraint fall_constraint}}} {
    if {![dict exists $arcs $port $type]} {
        return ""
    }
    set worst ""
    foreach table [dict get $arcs $port $type] {
        if {[lindex $table 0] ni $tables} continue
        set value [lookup $table $load]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# Read the three models
foreach corner $corners {
    dict set models $corner [read_arcs [file join $views scd_$corner.lib]]
}

# Take the worst port of each group at every corner
set groups {
    {vox_*}              input  {setup_rising hold_rising}
    {wgt_*}              input  {setup_rising hold_rising}
    {feat_* coord_*}     input  {setup_rising hold_rising}
    {vox_* wgt_*}        output rising_edge
    {feat_*}             output rising_edge
    {coord_*}            output rising_edge
    {axil_*}             input  {setup_rising hold_rising}
    {axil_*}             output rising_edge
}
set names {setup_rising setup hold_rising hold rising_edge clock-to-output input in output out}
say "port arcs (ps), worst port of each group, outputs into $load fF; the port named is the worst at slow"
say [format "%-16s %-4s %-16s %-8s %-18s %8s %8s %8s" ports dir arc clock "port at slow" {*}$corners]
foreach {patterns direction types} $groups {
    foreach type $types {
        set row {}
        set clock ""
        foreach corner $corners {
            set arcs [dict get $models $corner]
            set worst ""
            set worst_port ""
            dict for {port fields} $arcs {
                if {![dict exists $fields direction] || [dict get $fields direction] ne $direction} continue
                set matched 0
                foreach pattern $patterns {
                    if {[string match $pattern $port]} { set matched 1 }
                }
                if {!$matched} continue
                set value [arc_value $arcs $port $type $load]
                if {$value eq ""} continue
                if {$worst eq "" || $value > $worst} {
                    set worst $value
                    set worst_port $port
                    set clock [dict get $fields clock]
                }
            }
            if {$worst eq ""} {
                fail "scd_$corner.lib has no $type arc on the $direction ports $patterns"
            }
            if {$corner eq "slow"} {
                set slow_port $worst_port
            }
            lappend row [format %.1f $worst]
        }
        say [format "%-16s %-4s %-16s %-8s %-18s %8s %8s %8s" [join $patterns ,] \
            [dict get $names $direction] [dict get $names $type] $clock $slow_port {*}$row]
    }
}

# Report the insertion delay of each clock pin, for its rising edge
say [format "%-16s %-4s %-16s %-8s %-18s %8s %8s %8s" ports dir arc clock "" {*}$corners]
foreach clock {core_clk reg_clk} {
    foreach type {min_clock_tree_path max_clock_tree_path} label {{insertion, min} {insertion, max}} {
        set row {}
        foreach corner $corners {
            set value [arc_value [dict get $models $corner] $clock $type $load cell_rise]
            if {$value eq ""} {
                fail "scd_$corner.lib has no $type on $clock"
            }
            lappend row [format %.1f $value]
        }
        say [format "%-16s %-4s %-16s %-8s %-18s %8s %8s %8s" $clock in $label "" "" {*}$row]
    }
}
say "PASS"
close $output
