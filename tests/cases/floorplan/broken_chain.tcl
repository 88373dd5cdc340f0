# Scan chain 3 cut after its first flop

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
}
foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set qn [[[$iterm getInst] findITerm QN] getNet]
        foreach load [$qn getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} { $load disconnect }
        }
    }
}
write_db $::env(SCD_PLACED_OUT)
