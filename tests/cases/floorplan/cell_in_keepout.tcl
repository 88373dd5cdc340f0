# Standard cell moved into the keep-out

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {[$core xMax] - 5000}] [expr {[$core yMax] - 5400}]
        break
    }
}
write_db $::env(SCD_PLACED_OUT)
