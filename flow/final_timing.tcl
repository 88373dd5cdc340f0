# Final timing by corner

# Read the extraction into each corner, because a single read leaves the fast corner's hold a
# few ps away from sign-off's.
foreach corner [sta::scenes] {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report slack, violations and the worst paths of each corner
set report $::env(REPORTS_DIR)/6_timing_by_corner.rpt
report_tns -max > $report
report_tns -min >> $report
foreach corner [sta::scenes] {
    foreach delay {max min} {
        set output [open $report a]
        puts $output "Corner $corner, $delay paths"
        close $output
        report_checks -path_delay $delay -scenes $corner -format slack_only >> $report
        report_checks -path_delay $delay -scenes $corner -group_path_count 10 -format end >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 >> $report
puts [exec cat $report]
