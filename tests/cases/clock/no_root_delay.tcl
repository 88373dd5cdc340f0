# Register clock without its root delay

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]

# Bypass and remove every buffer of the root delay chain
set removed 0
foreach inst [$block getInsts] {
    if {![string match reg_clk_root_delay* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} { $load connect $input }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
if {$removed == 0} {
    utl::error FLW 701 "No root delay buffer found on reg_clk."
}
utl::info FLW 702 "Removed $removed root delay buffers."
write_db $::env(SCD_PLACED_OUT)
