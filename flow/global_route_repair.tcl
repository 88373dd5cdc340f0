# Repair on global-route parasitics

# Report slack and electrical violations
proc report_route_state {label} {
    puts "grt_repair: $label"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
}

# Route the nets of moved and new cells again
proc reroute_changes {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Read the constraints again on the routed tree
# The port budgets then follow the clock means on global-route parasitics, as they do at
# sign-off. scan_en stays out of setup repair for the reason given in the clock-tree hook.
set ::clock_tree_built 1
estimate_parasitics -global_routing
source $::env(SCD_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
set_dont_use $::env(DONT_USE_CELLS)

# Hang the clock gates again on the global routes
# The placement estimate put the drain's gated tree 30 ps earlier than the routed tree in
# run 6, where the global routes came within 4 ps of sign-off's port skew.
source [file join [file dirname [info script]] clock_gate_balance.tcl]
balance_clock_gates core_clk global_routing
balance_port_leaves core_clk global_routing 16
source $::env(SCD_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
report_route_state "before repair"

# Fix slew, capacitance and fanout first
# Placement estimates miss the long nets that global routing finds, such as the drain's
# partial-product nets (a NOR2x1 at 352 ps into 22 fF in run 6).
repair_design -slew_margin $::env(SCD_GRT_SLEW_MARGIN) -cap_margin $::env(SCD_GRT_CAP_MARGIN) -verbose
reroute_changes
report_route_state "after design repair"

# Delay the leaves of input capture registers whose port paths still miss, within the port
# limit (clock_gate_balance.tcl), once the slew of the long nets is repaired
delay_input_leaves core_clk global_routing $::env(SCD_GRT_SETUP_MARGIN) 10.0 32
source $::env(SCD_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
report_route_state "after the input leaf delays"

# Balance the reg_clk tree against the core_clk tree again at its root, now that the gate
# balance has moved the core_clk tree (clock_gate_balance.tcl). A first measurement that
# fails leaves the chain as the tree step built it; make clock-skew then judges the result.
if {[catch {balance_register_root global_routing} message]} {
    utl::warn FLW 658 "The reg_clk root chain was not balanced again: $message"
}
source $::env(SCD_FLOW_SDC)
set_false_path -setup -from [get_ports scan_en]
report_route_state "after the reg_clk root balance"

# Repair setup, then hold
# Setup keeps a margin at this stage, because detailed routing lost 24 ps against global
# routing in run 6. A grade's Vt plan may name cells that a first setup pass leaves out
# (SCD_GRT_FIRST_DONT_USE, SLVT at 1.2 GHz), so that the second pass uses them only where the
# first could not close.
if {[info exists ::env(SCD_GRT_FIRST_DONT_USE)] && $::env(SCD_GRT_FIRST_DONT_USE) ne ""} {
    set_dont_use $::env(SCD_GRT_FIRST_DONT_USE)
    repair_timing -setup -setup_margin $::env(SCD_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
    unset_dont_use $::env(SCD_GRT_FIRST_DONT_USE)
    report_route_state "after the setup repair without $::env(SCD_GRT_FIRST_DONT_USE)"
}
repair_timing -setup -setup_margin $::env(SCD_GRT_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
reroute_changes
report_route_state "after timing repair"

# Fix the slew that the timing repair left on rerouted nets
repair_design -slew_margin $::env(SCD_GRT_SLEW_MARGIN) -cap_margin $::env(SCD_GRT_CAP_MARGIN) -verbose
reroute_changes
report_route_state "after the last design repair"

# Repair setup once more where the grade asks for it, without new buffers or clones
# At 1.2 GHz the hold repair's buffers, once legalized (up to 19.7 um of displacement) and
# routed, took setup from +1.6 ps on the repair's own estimate to -13.5 ps (run 18, E6), on
# paths that the repair had closed. A pass that only removes buffers, sizes, swaps Vt and
# swaps pins moves few cells (run 21: 5 buffers removed, 2 cells resized, one pin swap, and
# -13.4 to -1.1 ps); the hold repair after it mends what faster cells break, and the slew
# repair what the reroute leaves.
if {[info exists ::env(SCD_GRT_LAST_SETUP)] && $::env(SCD_GRT_LAST_SETUP) ne ""} {
    repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    reroute_changes
    repair_design -slew_margin $::env(SCD_GRT_SLEW_MARGIN) -cap_margin $::env(SCD_GRT_CAP_MARGIN) -verbose
    reroute_changes
    report_route_state "after the last setup repair"
}

# Tie the supplies of new cells
global_connect
