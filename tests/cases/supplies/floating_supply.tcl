# Standard cell with its VDD pin off the grid

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set pin [$inst findITerm VDD]
    if {$pin eq "NULL"} continue
    $pin disconnect
    puts "floating_supply: [$inst getName]/VDD disconnected"
    break
}
write_db $::env(SCD_PLACED_OUT)
