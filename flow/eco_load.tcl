# ECO session setup

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)

# Load the three corners that sign-off times
set eco_corners {slow typical fast}
set eco_libraries [dict create \
    slow $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast $::env(FAST_LIB_FILES)]
define_corners {*}$eco_corners
foreach corner $eco_corners {
    foreach lib [dict get $eco_libraries $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $eco_odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(SCD_ROOT)/flow/layer_rc.tcl

# Extract a routed round with the platform's rules, as the final report does
if {$eco_extract} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $eco_spef
}

# Read the extraction at every corner, the constraints on the extracted tree, and the
# extraction once more
# ASAP7 has one rule set, so every corner reads the same SPEF. The port budgets follow the
# routed tree's mean arrival once the SDC is read after the SPEF, and the timer keeps the
# reduced nets from that first reading until the SPEF is read again. scan_en stays free for
# the shift paths' hold repair and leaves setup repair for the reason given in the clock-tree
# hook.
proc read_extraction {spef} {
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
}
read_extraction $eco_spef
set ::clock_tree_built 1
source $::env(SCD_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)
read_extraction $eco_spef

# Report the figures that decide whether a round repairs again, in ps
# A round is clean once setup and hold at every corner are at least SCD_ECO_ACCEPT_SLACK
# and no limit is broken. The repair itself keeps the flow's margins, but routing takes
# back part of them (hold 10.0 ps on the estimate, about 9 ps extracted), so judging the
# round by those margins ran every round to the end. On run 6 the extracted figures of a
# round agreed with sign-off's within 0.2 ps, and the 1 ps floor covers that.
proc worst_path_slack {corner side} {
    set worst {}
    foreach path [find_timing_paths -corner $corner -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc negative_slack_total {corner side} {
    set total 0.0
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return $total
}

# Count the violators from the report, because sta::max_fanout_violation_count crashes here
proc limit_violations {check} {
    sta::redirect_string_begin
    report_check_types -max_$check -violators -no_line_splits
    set text [sta::redirect_string_end]
    return [regexp -all {\(VIOLATED\)} $text]
}

proc eco_figures {label} {
    set figures [dict create]
    foreach corner $::eco_corners {
        dict set figures setup_$corner [worst_path_slack $corner max]
        dict set figures hold_$corner [worst_path_slack $corner min]
    }
    dict set figures setup_tns [negative_slack_total slow max]
    dict set figures hold_tns [negative_slack_total fast min]
    foreach check {slew capacitance fanout} {
        dict set figures $check [limit_violations $check]
    }

    set misses {}
    foreach corner $::eco_corners {
        if {[dict get $figures setup_$corner] < $::env(SCD_ECO_ACCEPT_SLACK)} {
            lappend misses "setup $corner"
        }
        if {[dict get $figures hold_$corner] < $::env(SCD_ECO_ACCEPT_SLACK)} {
            lappend misses "hold $corner"
        }
    }
    foreach check {slew capacitance fanout} {
        if {[dict get $figures $check] > 0} {
            lappend misses $check
        }
    }
    dict set figures misses $misses

    puts [format "eco %s: setup WNS %.1f TNS %.1f ps slow (typical %.1f, fast %.1f),\
        hold WNS %.1f ps fast (typical %.1f, slow %.1f) TNS %.1f ps fast,\
        %d slew %d cap %d fanout violations, %s" $label \
        [dict get $figures setup_slow] [dict get $figures setup_tns] \
        [dict get $figures setup_typical] [dict get $figures setup_fast] \
        [dict get $figures hold_fast] [dict get $figures hold_typical] [dict get $figures hold_slow] \
        [dict get $figures hold_tns] \
        [dict get $figures slew] [dict get $figures capacitance] [dict get $figures fanout] \
        [expr {[llength $misses] ? "misses: [join $misses {, }]" : "clean"}]]
    return $figures
}
