# Setup misses by unit pairs

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(SCD_ODB)

# Read the extraction, or estimate from the global routes when SCD_SPEF is global_route
if {$::env(SCD_SPEF) eq "global_route"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $::env(SCD_SPEF)
}

# Swap logic cells to the Vt that SCD_PATHS_VT names, to see what Vt alone gives
# SCD_PATHS_SCOPE=data leaves the flops, clock gates and clock-tree cells at their Vt, as the
# flow's repairs do.
set vt [expr {[info exists ::env(SCD_PATHS_VT)] ? $::env(SCD_PATHS_VT) : ""}]
set scope [expr {[info exists ::env(SCD_PATHS_SCOPE)] ? $::env(SCD_PATHS_SCOPE) : "all"}]
set suffixes {RVT _R LVT _L SLVT _SL}
proc on_clock_tree {inst} {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}
if {$vt ne ""} {
    set to [dict get $suffixes $vt]
    set db [ord::get_db]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> stem from]} { continue }
        if {"_$from" eq $to} { continue }
        if {$scope eq "data" && ([regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] || [on_clock_tree $inst])} { continue }
        set target [$db findMaster "${stem}$to"]
        if {$target eq "NULL"} { continue }
        $inst swapMaster $target
        incr swapped
    }
    puts "path_groups: swapped $swapped cells to $vt, scope $scope"
}

# Read the constraints after the swap, because the port budgets follow the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(SCD_PATHS_SDC)

# Name a pin's unit: the top-level instance of its register, a port, or a macro
proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        set name [get_full_name [$pin port]]
        regsub {\[.*} $name {} name
        return "port $name"
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_name [$inst liberty_cell]]
    if {[string match fakeram* $cell]} {
        return "sram [regsub {\..*} $name {}]"
    }
    regsub {^\\} $name {} name
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    return "other"
}

set groups [dict create]
set worst_paths [dict create]
set endpoints 0
# Group the endpoints below SCD_PATHS_SLACK (ps, 0 unless given)
set slack_max [expr {[info exists ::env(SCD_PATHS_SLACK)] ? $::env(SCD_PATHS_SLACK) : 0}]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max -corner slow] {
    set slack [expr {[get_property $path slack] * 1.0}]
    set start [unit_of [get_property $path startpoint]]
    set end [unit_of [get_property $path endpoint]]
    set key "$start -> $end"
    incr endpoints
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack 0.0]
    }
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [expr {$count + 1}] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    if {$slack <= $worst} {
        # Keep the worst path of the group: its ends, arrival, required time and cells
        set pins [get_property $path points]
        set cells 0
        foreach point $pins {
            if {[[get_property $point pin] is_driver]} { incr cells }
        }
        set launch [get_property [lindex $pins 0] arrival]
        set arrival [get_property [lindex $pins end] arrival]
        dict set worst_paths $key [list [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $launch $arrival [expr {$arrival + $slack}] $cells]
    }
}

set out [open $::env(SCD_PATHS_OUT) w]
set header [format "%-44s %8s %10s %10s" "start -> end" endpoints "worst ps" "total ps"]
puts $out "# $::env(SCD_ODB) against $::env(SCD_PATHS_SDC) at the slow corner[expr {$vt ne "" ? ", logic cells ($scope) swapped to $vt" : ""}]"
puts $out $header
foreach key [lsort -command {apply {{a b} {upvar groups g; expr {[lindex [dict get $g $a] 1] < [lindex [dict get $g $b] 1] ? -1 : 1}}}} [dict keys $groups]] {
    lassign [dict get $groups $key] count worst total
    puts $out [format "%-44s %8d %10.1f %10.1f" $key $count $worst $total]
}
puts $out [format "%-44s %8d %10.1f" "all" $endpoints [worst_slack -max]]
puts $out "\n# worst path of each group: start, end, launch, arrival and required time (ps), data delay from the"
puts $out "# launch (ps), driving pins"
dict for {key path} $worst_paths {
    lassign $path start end launch arrival required cells
    puts $out [format "%-36s %-60s %-60s %7.1f %7.1f %7.1f %7.1f %3d" $key $start $end $launch $arrival $required \
        [expr {$arrival - $launch}] $cells]
}
close $out
puts "path_groups: $endpoints endpoints below $slack_max ps, table in $::env(SCD_PATHS_OUT)"
