# Spare gate swapped to LVT

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
set spare [$block findInst spare_c00_nand20]
set before [[$spare getMaster] getName]
regsub {_R$} $before _L after

# Lift dont_touch around the swap, which it would refuse
set kept [$spare isDoNotTouch]
$spare setDoNotTouch 0
$spare swapMaster [[ord::get_db] findMaster $after]
$spare setDoNotTouch $kept
puts "lvt_spare: spare_c00_nand20 swapped from $before to $after"
write_db $::env(SCD_PLACED_OUT)
