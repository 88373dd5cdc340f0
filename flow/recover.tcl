# Leakage recovery by Vt swap

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
set closed_results $::env(SCD_CLOSED_RESULTS)
set recover_results $::env(SCD_RECOVER_RESULTS)
set recover_reports $::env(SCD_RECOVER_REPORTS)

# Load the closed database with its extraction at every corner
define_corners slow typical fast
foreach {corner libs} {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} {
    foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $closed_results/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SCD_ROOT)/flow/layer_rc.tcl
foreach corner {slow typical fast} {
    read_spef -corner $corner $closed_results/6_final.spef
}

# Read the flow constraints on the extracted tree
# The port budgets then follow the routed tree's mean arrival, as at sign-off. scan_en stays
# free so that the shift paths keep their hold check. Its setup at the core period belongs to
# neither mode, so it is cut as in the ECO stage.
set ::clock_tree_built 1
source $::env(SCD_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(SCD_RECOVER_SETUP_MARGIN)
set hold_margin $::env(SCD_RECOVER_HOLD_MARGIN)
set thresholds $::env(SCD_RECOVER_THRESHOLDS)
# Slack changes below this are taken as the timer's rounding (ps)
set tolerance 0.05

proc scene_figures {} {
    set figures {}
    foreach corner {slow typical fast} {
        set scene [sta::find_scene $corner]
        lappend figures $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    }
    return $figures
}

proc report_figures {label} {
    puts "recover: $label"
    foreach {corner setup setup_tns hold hold_tns} [scene_figures] {
        puts [format "recover:   %-7s setup %8.2f ps (TNS %9.2f)  hold %8.2f ps (TNS %8.2f)" \
            $corner $setup $setup_tns $hold $hold_tns]
    }
    puts [format "recover:   slew violations %d (worst %.2f ps), capacitance violations %d" \
        [sta::max_slew_violation_count] [sta::max_slew_check_slack] [sta::max_capacitance_violation_count]]
}

# Endpoints under a margin, with their worst slack over the corners (ps)
proc endpoints_below {delay margin} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set name [get_full_name [$path_end pin]]
        set slack [expr {1e12 * [$path_end slack]}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    return $slacks
}

# Pins over their slew or capacitance limit, with their worst slack
proc limit_violators {} {
    set slacks [dict create]
    global recover_reports
    set file $recover_reports/6_0_recover_limits.txt
    report_check_types -max_slew -max_capacitance -violators -max_count 1000000 > $file
    set input [open $file]
    set text [read $input]
    close $input
    set check ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)} $line -> kind]} {
            set check $kind
        }
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            set key "$check $pin"
            if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
                dict set slacks $key $slack
            }
        }
    }
    return $slacks
}

# Record the state that no swap may worsen
report_figures "closed database"
set setup_before [endpoints_below max $setup_margin]
set hold_before [endpoints_below min $hold_margin]
set limits_before [limit_violators]
set figures_before [scene_figures]
set slew_count_before [sta::max_slew_violation_count]
set cap_count_before [sta::max_capacitance_violation_count]
puts "recover: [dict size $setup_before] setup endpoints under $setup_margin ps, [dict size $hold_before] hold endpoints under $hold_margin ps, [dict size $limits_before] pins over a slew or capacitance limit"

# Leakage of the standard cells at TT (uW), the total less the macro group
proc cell_leakage {} {
    set power [sta::design_power [sta::find_scene typical]]
    return [expr {1e6 * ([lindex $power 2] - [lindex $power 18])}]
}
set leakage_before [cell_leakage]

# Find the swap candidates
# Clock tree cells stay as built, so the tree and the port budgets that follow its mean keep
# their arrivals. Flops may change Vt, since their clock pins stay on the same nets.
set candidates [dict create]
set clock_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> stem vt]} continue
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        incr clock_cells
        continue
    }
    dict set candidates [$inst getName] [list $inst $master $stem $vt]
}
puts "recover: [dict size $candidates] LVT and SLVT logic cells to try, $clock_cells clock tree cells left as built"

# Worst setup slack through a cell's pins (ps)
proc cell_slack {name} {
    set worst 1e30
    foreach pin [get_pins -quiet $name/*] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances on the net of a pin and on the input nets of that net's driver
# The clock and supply nets are left out, so that a path's clock part blames no register.
proc net_of {pin_name} {
    global block
    set slash [string last / $pin_name]
    if {$slash < 0} {
        set bterm [$block findBTerm $pin_name]
        return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    # The database keeps bus brackets in instance names escaped, and the timer gives them plain.
    set name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc neighbours {pin_name} {
    set names {}
    set net [net_of $pin_name]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        return $names
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend names [$inst getName]
        if {![$iterm isOutputSignal]} continue
        foreach input [$inst getITerms] {
            set input_net [$input getNet]
            if {![$input isInputSignal] || $input_net eq "NULL" || [$input_net getSigType] in {CLOCK POWER GROUND}} continue
            foreach driver [$input_net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend names [[$driver getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $names]
}

# Registers on the clock nets of an instance, whose clock pins load the same tree leaf
proc leaf_registers {inst_name} {
    global block
    set names {}
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        return $names
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        foreach sink [$net getITerms] {
            lappend names [[$sink getInst] getName]
        }
    }
    return $names
}

# Swapped cells that touch a path, its nets or the cells that drive them, and the registers
# on the clock leaves at its start and end, since a register's clock pin loads its leaf
proc path_cells {path_end} {
    set names {}
    foreach pin [[$path_end path] pins] {
        set name [get_full_name $pin]
        set net [net_of $name]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            foreach sink [$net getITerms] {
                lappend names [[$sink getInst] getName]
            }
        } else {
            lappend names {*}[neighbours $name]
        }
    }
    set name [get_full_name [$path_end pin]]
    set slash [string last / $name]
    if {$slash > 0} {
        lappend names {*}[leaf_registers [string range $name 0 [expr {$slash - 1}]]]
    }
    return [lsort -unique $names]
}

# Endpoints and pins that a pass made worse than before it
proc breaks {} {
    global setup_before hold_before limits_before setup_margin hold_margin tolerance
    set culprits {}
    set counts [dict create setup 0 hold 0 limits 0]
    foreach {delay margin before kind} [list max $setup_margin $setup_before setup min $hold_margin $hold_before hold] {
        foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin \
                              -group_path_count 1000000 -endpoint_path_count 1] {
            set name [get_full_name [$path_end pin]]
            set slack [expr {1e12 * [$path_end slack]}]
            if {[dict exists $before $name] && $slack >= [dict get $before $name] - $tolerance} continue
            dict incr counts $kind
            lappend culprits {*}[path_cells $path_end]
        }
    }
    dict for {key slack} [limit_violators] {
        if {[dict exists $limits_before $key] && $slack >= [dict get $limits_before $key] - $tolerance} continue
        dict incr counts limits
        lappend culprits {*}[neighbours [string range $key [expr {[string first " " $key] + 1}] end]]
    }
    return [list $counts [lsort -unique $culprits]]
}

# Swap by slack, from the cells with the most of it, and undo every swap that breaks a check
# Each pass is timed again on the extraction before the next one starts.
set swapped [dict create]
set kept [dict create]
set pass 0
foreach {target threshold} [concat {*}[lmap threshold $thresholds {list R $threshold}] R $setup_margin L $setup_margin] {
    incr pass
    # Pick the whole batch before the first swap, since every slack read after a swap times
    # the design again.
    set picks {}
    dict for {name entry} $candidates {
        if {[dict exists $swapped $name] || [dict exists $kept "$name $target"]} continue
        lassign $entry inst master stem vt
        if {$target eq "L" && $vt ne "SL"} continue
        set new_master [$db findMaster ${stem}_ASAP7_75t_$target]
        if {$new_master eq "NULL"} continue
        if {[cell_slack $name] <= $threshold} continue
        lappend picks $name [$new_master getName]
    }
    set batch {}
    foreach {name new_master} $picks {
        if {![replace_cell $name $new_master]} {
            utl::warn FLW 822 "$name cannot take $new_master."
            continue
        }
        lappend batch $name
        dict set swapped $name $target
    }
    set undone 0
    set rounds 0
    while {[llength $batch] > 0} {
        incr rounds
        lassign [breaks] counts culprits
        if {[dict get $counts setup] + [dict get $counts hold] + [dict get $counts limits] == 0} break
        set reverted 0
        foreach name $culprits {
            if {![dict exists $swapped $name] || [lsearch -exact $batch $name] < 0} continue
            lassign [dict get $candidates $name] inst master
            replace_cell $name [$master getName]
            dict unset swapped $name
            dict set kept "$name $target" 1
            incr reverted
        }
        puts "recover: pass $pass round $rounds: [dict get $counts setup] setup, [dict get $counts hold] hold and [dict get $counts limits] slew or capacitance breaks, $reverted swaps undone"
        incr undone $reverted
        if {$reverted == 0} {
            # Undo the later half of the pass's remaining swaps when no break lies on a swapped
            # cell of this pass, and time again.
            set remaining [lmap name $batch {expr {[dict exists $swapped $name] ? $name : [continue]}}]
            if {[llength $remaining] == 0} {
                puts "recover: pass $pass: breaks on no swapped cell remain"
                break
            }
            foreach name [lrange $remaining [expr {[llength $remaining] / 2}] end] {
                lassign [dict get $candidates $name] inst master
                replace_cell $name [$master getName]
                dict unset swapped $name
                dict set kept "$name $target" 1
                incr undone
            }
            puts "recover: pass $pass: breaks on no swapped cell, [expr {[llength $remaining] - [llength $remaining] / 2}] swaps undone"
        }
    }
    puts [format "recover: pass %d to %s above %s ps: %d swapped, %d undone, %d kept" \
        $pass [dict get {R RVT L LVT} $target] $threshold [llength $batch] $undone [expr {[llength $batch] - $undone}]]
}

# Check the result against the closed database
report_figures "recovered database"
set failures 0
foreach {corner setup setup_tns hold hold_tns} $figures_before {corner_after setup_after setup_tns_after hold_after hold_tns_after} [scene_figures] {
    if {$setup_after < min($setup, $setup_margin) - $tolerance || $hold_after < min($hold, $hold_margin) - $tolerance} {
        puts "recover: FAIL worse at $corner than the closed database"
        incr failures
    }
}
if {[sta::max_slew_violation_count] > $slew_count_before || [sta::max_capacitance_violation_count] > $cap_count_before} {
    puts "recover: FAIL more slew or capacitance violations than the closed database"
    incr failures
}
set leakage_after [cell_leakage]
puts [format "recover: standard cell leakage at TT %.3f uW before, %.3f uW after, %.3f uW recovered (%.1f%%)" \
    $leakage_before $leakage_after [expr {$leakage_before - $leakage_after}] \
    [expr {100.0 * ($leakage_before - $leakage_after) / $leakage_before}]]

# Write the swaps and the cells left fast
set moves [dict create]
set output [open $recover_reports/6_0_recover_swaps.txt w]
dict for {name target} $swapped {
    lassign [dict get $candidates $name] inst master stem vt
    puts $output "$name [$master getName] ${stem}_ASAP7_75t_$target"
    dict incr moves "$vt to $target"
}
close $output
dict for {move count} $moves {
    puts "recover: $count cells swapped from $move"
}

# Endpoint of the worst setup path out of a cell, followed load by load
proc worst_endpoint {name} {
    set pin ""
    set worst 1e30
    foreach output [get_pins -quiet $name/* -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set pin $output
            set worst $slack
        }
    }
    for {set depth 0} {$pin ne "" && $depth < 200} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set next ""
        set worst 1e30
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slack [get_property $load slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set next $load
                set worst $slack
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            set slack [get_property $port slack_max]
            if {[string is double -strict $slack] && $slack <= $worst} {
                return [get_full_name $port]
            }
        }
        if {$next eq ""} break
        set inst [get_cells -of_objects $next]
        if {[regexp {^(SDF|DFF|ICG|fakeram)} [get_property $inst ref_name]]} {
            return [get_full_name $next]
        }
        set pin ""
        set worst 1e30
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set slack [get_property $output slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set pin $output
                set worst $slack
            }
        }
    }
    return unconstrained
}

# Describe the cells left fast by the endpoint of their worst path and by their place
set keepout ""
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout [$blockage getBBox]
    }
}
set groups [dict create]
set output [open $recover_reports/6_0_recover_kept.txt w]
puts $output "# cell master slack_ps x_um y_um endpoint"
dict for {name entry} $candidates {
    if {[dict exists $swapped $name]} continue
    lassign $entry inst master
    set slack [cell_slack $name]
    set endpoint [worst_endpoint $name]
    lassign [$inst getLocation] x y
    set scale [$block getDbUnitsPerMicron]
    set east [expr {$keepout ne "" && $x >= [$keepout xMin] ? "east" : "west"}]
    puts $output [format "%s %s %.2f %.3f %.3f %s" $name [$master getName] $slack \
        [expr {double($x) / $scale}] [expr {double($y) / $scale}] $endpoint]
    regsub {[.\[/$].*$} $endpoint {} group
    set key "$group $east"
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 1e30]
    }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
}
close $output
puts "recover: cells left LVT or SLVT, by the endpoint of their worst path, and whether they lie east of the keep-out's west edge"
foreach key [lsort [dict keys $groups]] {
    lassign [dict get $groups $key] count worst
    set worst [expr {$worst < 1e29 ? [format "%.2f ps" $worst] : "none"}]
    puts [format "recover:   %-28s %-5s %5d cells, worst setup slack %s" {*}$key $count $worst]
}

if {$failures > 0} {
    utl::error FLW 821 "The recovered database is worse than the closed one in $failures checks."
}

# Write the recovered database as the fill stage of its own variant
# Only masters change within their footprints, so the routing and fill stay as they are.
write_db $recover_results/6_1_fill.odb
file copy -force $closed_results/6_1_fill.sdc $recover_results/6_1_fill.sdc
