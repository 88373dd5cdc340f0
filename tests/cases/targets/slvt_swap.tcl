# Logic swapped to SLVT

read_db $::env(SCD_PLACED_IN)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every RVT logic cell except the flops, clock gates, taps and spares
# A spare gate is dont_touch, and odb refuses to swap it (ODB-0368).
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $name -> stem]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^(SDF|DFF|ICG|TAPCELL)} $stem]} continue
    set master [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr swapped
}
if {$swapped == 0} {
    utl::error FLW 711 "No RVT logic cell found to swap."
}
utl::info FLW 712 "Swapped $swapped cells to SLVT."
write_db $::env(SCD_PLACED_OUT)
