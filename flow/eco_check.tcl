# ECO round extraction and timing

set round $::env(SCD_ECO_ROUND)
set eco_results $::env(SCD_ECO_RESULTS)
set eco_reports $::env(SCD_ECO_REPORTS)

# Extract the routed round and time it at every corner
set eco_odb $eco_results/6_0_eco_${round}_route.odb
set eco_spef $eco_results/6_0_eco_${round}.spef
set eco_extract 1
source $::env(SCD_ROOT)/flow/eco_load.tcl
set figures [eco_figures "round $round"]

# Keep the worst paths and the electrical violators of the round
set report $eco_reports/6_0_eco_${round}_timing.rpt
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} \
    -digits 2 > $report
foreach corner {fast typical} {
    report_checks -path_delay min -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} -digits 2 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Count what the round's detailed route left
# Sign-off judges these. The round's verdict stays on timing and electrical figures, because
# a further round routes the same nets again under the same obstructions, for 40 to 75
# minutes, and run 10's ECO route left its two shorts through all 64 iterations.
set drc_report $eco_reports/6_0_eco_${round}_drc.rpt
if {![file exists $drc_report]} {
    utl::error FLW 819 "The round's violation report $drc_report is missing."
}
set input [open $drc_report]
set routing_violations [regexp -all -line {^violation type:} [read $input]]
close $input
puts "eco round $round: $routing_violations routing violations left by the detailed route"

# Write the round's verdict, which the make rule reads
# Writing it last, after every report, means that a session that stops leaves no verdict.
set output [open $eco_reports/6_0_eco_${round}.verdict w]
puts $output [expr {[llength [dict get $figures misses]] ? "repair" : "clean"}]
close $output
