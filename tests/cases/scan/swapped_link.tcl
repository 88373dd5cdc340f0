# Scan chains 0 and 7 crossed at their tenth flop

source $::env(SCD_ROOT)/scripts/scan_load.tcl
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. scan_trace.tcl]

# Walk a chain to its tenth scan input
proc tenth_scan_input {chain} {
    set block [ord::get_db_block]
    set input [next_scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    for {set stage 1} {$stage < 10} {incr stage} {
        set input [next_scan_input [[[$input getInst] findITerm QN] getNet]]
    }
    return $input
}

# Swap the nets on the two scan inputs
set core_input [tenth_scan_input 0]
set reg_input [tenth_scan_input 7]
set core_net [$core_input getNet]
set reg_net [$reg_input getNet]
$core_input connect $reg_net
$reg_input connect $core_net
puts "swapped_link: [[$core_input getInst] getName]/SI now on [$reg_net getName]"
puts "swapped_link: [[$reg_input getInst] getName]/SI now on [$core_net getName]"
write_netlist $::env(SCD_SCAN_FAULT)
