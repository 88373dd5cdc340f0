# Standard cell fixed in the keep-out

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Fix the cell there, so that legalization of a global placement keeps it in place
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$core xMax] - 5000}] [expr {[$core yMax] - 5400}]
        $inst setPlacementStatus FIRM
        puts "cell_in_keepout: [$inst getName] fixed at the north-east corner"
        break
    }
}
write_db $::env(SCD_PLACED_OUT)
