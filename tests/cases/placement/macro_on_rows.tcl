# Hash bank moved west onto the standard-cell rows

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_hash_bank\\?\[1\\?\]} [$inst getName]]} {
        set bank $inst
    }
}

# Move the bank 6 um west, past its 2 um halo, and fix it there
set shift [expr {6 * [$block getDbUnitsPerMicron]}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - $shift}] $y
$bank setPlacementStatus LOCKED
puts "macro_on_rows: [$bank getName] moved west by [expr {$shift / [$block getDbUnitsPerMicron]}] um"
write_db $::env(SCD_PLACED_OUT)
