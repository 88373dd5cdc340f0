# Scan chain 3 cut after its first flop

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. scan_trace.tcl]

# Cut the chain between its first and second flops
set first [next_scan_input [[$block findBTerm {scan_in[3]}] getNet]]
set second [next_scan_input [[[$first getInst] findITerm QN] getNet]]
puts "broken_chain: disconnecting [[$second getInst] getName]/SI"
$second disconnect
write_db $::env(SCD_PLACED_OUT)
