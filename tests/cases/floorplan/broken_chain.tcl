# Scan chain 3 cut after its first flop

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]

# Find the next scan input on a net, through any buffers and inverters
proc next_scan_input {net} {
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    error "no scan input found"
}

# Cut the chain between its first and second flops
set first [next_scan_input [[$block findBTerm {scan_in[3]}] getNet]]
set second [next_scan_input [[[$first getInst] findITerm QN] getNet]]
puts "broken_chain: disconnecting [[$second getInst] getName]/SI"
$second disconnect
write_db $::env(SCD_PLACED_OUT)
