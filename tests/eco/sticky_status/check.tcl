# Sticky write error timing

# Load the changed database with its extraction, as an ECO round does
set eco_odb $::env(SCD_ECO_ODB)
set eco_spef $::env(SCD_ECO_SPEF)
set eco_extract 0
source $::env(SCD_ROOT)/flow/eco_load.tcl

# Report the worst setup and hold path through each new net
set report $::env(SCD_ECO_REPORTS)/6_0_trial_timing.rpt
set output [open $report w]
close $output
foreach name {spare_write_error_event_n spare_write_error_next spare_write_error_status spare_write_error_read} {
    set net [get_nets $name]
    foreach {corner side} {slow max typical max fast min typical min slow min} {
        set path [find_timing_paths -through $net -corner $corner -path_delay $side]
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "spare_eco: %-26s %-4s %-7s slack %7.1f ps, %s to %s" $name \
            [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $start $end]
    }
    report_checks -through $net -corner slow -path_delay max -fields {slew cap fanout} \
        -digits 2 >> $report
    report_checks -through $net -corner fast -path_delay min -fields {slew cap fanout} \
        -digits 2 >> $report
}

# Report the whole design, as the ECO stage judges a round
set ::env(SCD_ECO_ACCEPT_SLACK) 1
eco_figures "trial"
