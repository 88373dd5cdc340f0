# Signal wire on M3 that runs into the keep-out from its west edge

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[$block getTech] findLayer M3]

# Take a signal net that has no wire yet, so that the fault is the only wire it has
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$net getWire] ne "NULL"} continue
    break
}

# A path from 3 um west of the keep-out to 3 um inside it, 10 um below the core's top
set micron [$block getDbUnitsPerMicron]
set x1 [expr {[$core xMax] - 42 * $micron}]
set x0 [expr {$x1 - 6 * $micron}]
set y [expr {[$core yMax] - 10 * $micron}]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $layer ROUTED
$encoder addPoint $x0 $y
$encoder addPoint $x1 $y
$encoder end
odb::delete_dbWireEncoder $encoder
puts "wire_in_keepout: [$net getName] routed on M3 from x [expr {$x0 / double($micron)}] to [expr {$x1 / double($micron)}] um at y [expr {$y / double($micron)}] um"
write_db $::env(SCD_PLACED_OUT)
