# Scan enable tied low at the middle flop of chain 4

source $::env(SCD_ROOT)/scripts/scan_load.tcl
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. scan_trace.tcl]

# Walk chain 4 to its middle flop
set flops {}
set net [[$block findBTerm {scan_in[4]}] getNet]
while {![catch {next_scan_input $net} input]} {
    lappend flops [$input getInst]
    set net [[[$input getInst] findITerm QN] getNet]
}
set flop [lindex $flops [expr {[llength $flops] / 2}]]

# Tie its scan enable to a new tie-low cell
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low
[$flop findITerm SE] connect $low
puts "tied_scan_enable: [$flop getName]/SE tied low, flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] on chain 4"
write_netlist $::env(SCD_SCAN_FAULT)
