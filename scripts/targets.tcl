# Utilization, Vt mix and TT leakage

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
set database $::env(SCD_ODB)
set summary_file $::env(SCD_TARGETS_OUT)
set slvt_limit 35.0
set rvt_limit 30.0
set failures 0
set summary [list database $database]

# Area covered by rectangles {x0 y0 x1 y1}, with overlaps counted once
proc union_area {rectangles} {
    set edges {}
    foreach rectangle $rectangles {
        lappend edges [lindex $rectangle 0] [lindex $rectangle 2]
    }
    set edges [lsort -integer -unique $edges]
    set area 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach rectangle $rectangles {
            lassign $rectangle x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$reach ne "" && $bottom < $reach} {
                set bottom $reach
            }
            if {$top > $bottom} {
                incr covered [expr {$top - $bottom}]
                set reach $top
            }
        }
        incr area [expr {($right - $left) * $covered}]
    }
    return $area
}

# Read the typical libraries
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
puts "targets: reading $database"
read_db $database
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]

# Sort the instances
# Fill and decap cells are left out of the cell area, since they occupy what placement
# left free. They, the well taps, end caps and antenna cells are physical-only, so the Vt
# mix is given with and without them, and only the mix without them is held to the limits.
# Spare cells (spare_*) are kept apart from both, so that every figure is the logic's.
set cell_area 0.0
set macro_area 0.0
set fill_count 0
set spare_area 0.0
set spare_names {}
set spare_vt {}
set blocked {}
set masters {}
set vt_cells {}
set vt_all {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    set name [$master getName]
    set vt other
    regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt
    set vt [dict get {R RVT L LVT SL SLVT other other} $vt]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        lappend spare_names [$inst getName]
        dict incr spare_vt $vt
        dict set masters $name 1
        continue
    }
    dict incr vt_all $vt
    if {$type eq "CORE_SPACER"} {
        incr fill_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {$type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        continue
    }
    dict incr vt_cells $vt
    dict set masters $name 1
}

# Keep-out
set keepout_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr keepout_count
    puts [format "targets: hard placement blockage %.3f x %.3f um" [expr {[$box getDX] / $scale}] [expr {[$box getDY] / $scale}]]
}
if {$keepout_count == 0} {
    puts "targets: FAIL no hard placement blockage for the keep-out"
    incr failures
}

# Utilization
# Macros and the keep-out are clipped to the core and may overlap, so their union is taken.
set clipped {}
foreach rectangle $blocked {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend clipped [list $x0 $y0 $x1 $y1]
    }
}
set blocked_area [expr {[union_area $clipped] / $scale / $scale}]
set free_area [expr {$core_area - $blocked_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "targets: core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}] $core_area]
puts [format "targets: macros %.1f um2, macros and keep-out together %.1f um2, %.1f um2 left" $macro_area $blocked_area $free_area]
puts [format "targets: standard cells %.1f um2 (%d fill and decap cells and %d spare cells left out)" $cell_area $fill_count [llength $spare_names]]
puts [format "targets: utilization of the core left after macros and keep-out %.2f%% (reported only)" $utilization]
puts [format "targets: core utilization, cells and macros %.2f%%" $core_utilization]
puts [format "targets: core utilization, standard cells alone %.2f%%" $cell_utilization]
lappend summary core_area_um2 [format %.1f $core_area] blocked_area_um2 [format %.1f $blocked_area] \
    cell_area_um2 [format %.1f $cell_area] utilization_pct [format %.2f $utilization] \
    core_utilization_pct [format %.2f $core_utilization] core_cell_utilization_pct [format %.2f $cell_utilization]

# Spare cells
set spare_total [llength $spare_names]
puts [format "targets: spare cells %d, %.1f um2, %.2f%% of the core left after macros and keep-out" \
    $spare_total $spare_area [expr {100.0 * $spare_area / $free_area}]]
lappend summary spare_cells $spare_total spare_area_um2 [format %.1f $spare_area]
foreach vt {RVT LVT SLVT other} {
    set count [expr {[dict exists $spare_vt $vt] ? [dict get $spare_vt $vt] : 0}]
    set spare_share [expr {$spare_total > 0 ? 100.0 * $count / $spare_total : 0.0}]
    puts [format "targets: spare cells %-6s %8d %7.2f%%" $vt $count $spare_share]
    lappend summary spare_[string tolower $vt]_cells $count spare_[string tolower $vt]_pct [format %.2f $spare_share]
}

# Vt mix
set logic_total [tcl::mathop::+ 0 {*}[dict values $vt_cells]]
set all_total [tcl::mathop::+ 0 {*}[dict values $vt_all]]
if {$logic_total == 0} {
    puts "targets: FAIL no standard cells in $database"
    exit 1
}
puts "targets: Vt mix without spare cells"
puts [format "targets: %-6s %12s %8s %12s %8s" Vt "logic cells" % "all cells" %]
foreach vt {RVT LVT SLVT other} {
    set logic [expr {[dict exists $vt_cells $vt] ? [dict get $vt_cells $vt] : 0}]
    set all [expr {[dict exists $vt_all $vt] ? [dict get $vt_all $vt] : 0}]
    set logic_share [expr {100.0 * $logic / $logic_total}]
    set all_share [expr {100.0 * $all / $all_total}]
    puts [format "targets: %-6s %12d %7.2f%% %12d %7.2f%%" $vt $logic $logic_share $all $all_share]
    set key [string tolower $vt]
    lappend summary ${key}_cells $logic ${key}_pct [format %.2f $logic_share] \
        ${key}_cells_with_physical $all ${key}_pct_with_physical [format %.2f $all_share]
    set share($vt) $logic_share
}
puts [format "targets: %-6s %12d %8s %12d" total $logic_total "" $all_total]
lappend summary cells $logic_total cells_with_physical $all_total

if {[dict exists $vt_cells other]} {
    puts "targets: FAIL [dict get $vt_cells other] cells have no ASAP7 Vt suffix"
    incr failures
}
set verdict [expr {$share(SLVT) <= $slvt_limit ? "PASS" : "FAIL"}]
puts [format "targets: %s SLVT %.2f%% of logic cells, limit at most %.0f%%" $verdict $share(SLVT) $slvt_limit]
lappend summary slvt_limit $verdict
if {$verdict eq "FAIL"} {
    incr failures
}
set verdict [expr {$share(RVT) >= $rvt_limit ? "PASS" : "FAIL"}]
puts [format "targets: %s RVT %.2f%% of logic cells, limit at least %.0f%%" $verdict $share(RVT) $rvt_limit]
lappend summary rvt_limit $verdict
if {$verdict eq "FAIL"} {
    incr failures
}

# Check that every logic cell has a TT model
set missing {}
foreach name [dict keys $masters] {
    if {[get_lib_cells -quiet */$name] eq ""} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    puts "targets: FAIL no TT Liberty for [llength $missing] masters ([lrange $missing 0 4]), so the leakage is incomplete"
    incr failures
}

# Load parasitics and the functional constraints
# Leakage needs neither, but the table's other columns need clocks and wires, and scan_en
# held at 0 sets the state that the flops' leakage depends on.
if {[info exists ::env(SCD_SPEF)] && $::env(SCD_SPEF) ne ""} {
    puts "targets: reading $::env(SCD_SPEF)"
    read_spef $::env(SCD_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SCD_FUNC_SDC)

# Report power at TT
# The groups of design_power are total, sequential, combinational, clock, macro and pad,
# four figures each (internal, switching, leakage, total) in watts.
puts "targets: power at TT with the flow's default activity"
report_power
set power [sta::design_power [sta::cmd_scene]]
set leakage_with_spares [expr {1e6 * [lindex $power 2]}]
set macro_leakage [expr {1e6 * [lindex $power 18]}]

# Take the spare cells' leakage out of the cells' figure
# instance_power gives internal, switching, leakage and total power in watts.
set spare_leakage 0.0
foreach name $spare_names {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        puts "targets: FAIL spare cell $name is missing from the timing graph"
        incr failures
        continue
    }
    set spare_leakage [expr {$spare_leakage + 1e6 * [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
}
set leakage [expr {$leakage_with_spares - $spare_leakage}]
set cell_leakage [expr {$leakage - $macro_leakage}]
puts [format "targets: leakage at TT %.3f uW, standard cells %.3f uW, macros %.3f uW, without spare cells" $leakage $cell_leakage $macro_leakage]
puts [format "targets: leakage at TT of the spare cells %.3f uW, %.3f uW in all with them" $spare_leakage $leakage_with_spares]
puts "targets: the macro leakage is the figure of the SRAM Liberty, which is typical-only"
lappend summary leakage_tt_uw [format %.3f $leakage] leakage_tt_cells_uw [format %.3f $cell_leakage] \
    leakage_tt_macros_uw [format %.3f $macro_leakage] spare_leakage_tt_uw [format %.3f $spare_leakage] \
    leakage_tt_with_spares_uw [format %.3f $leakage_with_spares]

# Compare with the summary of the closed database, when one is named
if {[info exists ::env(SCD_TARGETS_CLOSED)] && $::env(SCD_TARGETS_CLOSED) ne ""} {
    set closed_file $::env(SCD_TARGETS_CLOSED)
    set closed [dict create]
    if {[file exists $closed_file]} {
        set input [open $closed_file]
        foreach line [split [read $input] "\n"] {
            if {[regexp {^(\S+) = (.*)$} $line -> key value]} {
                dict set closed $key $value
            }
        }
        close $input
    }
    set current [dict create {*}$summary]
    set rows {
        rvt_cells "RVT cells" rvt_pct "RVT share (%)"
        lvt_cells "LVT cells" lvt_pct "LVT share (%)"
        slvt_cells "SLVT cells" slvt_pct "SLVT share (%)"
        cells "logic cells"
        leakage_tt_cells_uw "TT leakage, cells (uW)"
        leakage_tt_macros_uw "TT leakage, SRAMs (uW)"
        leakage_tt_uw "TT leakage, total (uW)"
        spare_cells "spare cells"
        spare_rvt_cells "spare RVT cells"
        spare_leakage_tt_uw "TT leakage, spares (uW)"
        leakage_tt_with_spares_uw "TT leakage, with spares (uW)"
    }
    if {![dict exists $closed database]} {
        puts "targets: FAIL no summary of the closed database in $closed_file"
        incr failures
    } else {
        puts "targets: closed database [dict get $closed database]"
        puts [format "targets: %-28s %12s %12s %12s %9s" "" closed recovered change change%]
        foreach {key label} $rows {
            if {![dict exists $closed $key]} {
                puts "targets: FAIL $key is missing from $closed_file"
                incr failures
                continue
            }
            set before [dict get $closed $key]
            set after [dict get $current $key]
            set change [expr {$after - $before}]
            set relative -
            if {$before != 0} {
                set relative [format %+.2f [expr {100.0 * $change / $before}]]
            }
            puts [format "targets: %-28s %12s %12s %+12.3f %9s" $label $before $after $change $relative]
            lappend summary ${key}_closed $before
        }
    }
}

# Write the summary
lappend summary result [expr {$failures == 0 ? "PASS" : "FAIL"}]
set channel [open $summary_file w]
foreach {key value} $summary {
    puts $channel "$key = $value"
}
close $channel
puts "targets: summary in $summary_file"

if {$failures > 0} {
    puts "targets: FAIL, $failures figures out of limit or not measured"
    exit 1
}
puts "targets: PASS"
