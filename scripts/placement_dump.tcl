# Placement outline dump

read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
proc box {out kind b} { puts $out "$kind [$b xMin] [$b yMin] [$b xMax] [$b yMax]" }
set d [$block getDieArea]; puts $out "die [$d xMin] [$d yMin] [$d xMax] [$d yMax]"
set c [$block getCoreArea]; puts $out "core [$c xMin] [$c yMin] [$c xMax] [$c yMax]"
foreach bl [$block getBlockages] { box $out [expr {[$bl isSoft] ? "soft" : "keepout"}] [$bl getBBox] }
foreach i [$block getInsts] {
  set m [$i getMaster]
  if {[$m isBlock]} { box $out macro [$i getBBox]; continue }
  if {[$i getPlacementStatus] eq "NONE"} continue
  set n [$m getName]
  if {[string match TAP* $n]} { box $out tap [$i getBBox] } elseif {[string match SDF* $n]} { box $out flop [$i getBBox] } else { box $out cell [$i getBBox] }
}
foreach bt [$block getBTerms] { foreach p [$bt getBPins] { foreach b [$p getBoxes] { box $out pin $b } } }
close $out
