# Spare flop clocked behind a clock gate

read_db $::env(SCD_PLACED_IN)
set block [ord::get_db_block]

# Find a design flop whose clock passes a clock gate
proc gated_by {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            ICG* { return [$inst getName] }
            BUF* - INV* { set net [[$inst findITerm A] getNet] }
            default { return "" }
        }
    }
    return ""
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && ![string match spare_* [$inst getName]]} {
        set gated_net [[$inst findITerm CLK] getNet]
        set gate [gated_by $gated_net]
        if {$gate ne ""} break
    }
}

# Move the first spare flop's clock pin onto that net
# A dont_touch flop would refuse the change, so the mark is lifted around it.
set flop [$block findInst spare_c00_dff0]
set spare [$flop findITerm CLK]
set before [[$spare getNet] getName]
set kept [$flop isDoNotTouch]
$flop setDoNotTouch 0
$spare disconnect
$spare connect $gated_net
$flop setDoNotTouch $kept
puts "gated_clock: spare_c00_dff0/CLK moved from $before to [$gated_net getName], behind $gate"
write_db $::env(SCD_PLACED_OUT)
