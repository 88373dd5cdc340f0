# Port registers

# Register clock pins at the far end of every port path
# The search follows gates from each port to the first registers, forward from inputs and
# backward from outputs. The database escapes the brackets in instance names and the timer
# does not. scan_en is left out because it reaches every flop and is held by case
# analysis here. Ports named in skip are left out too.
proc port_registers {{skip {}}} {
    set clock_pin {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set block [ord::get_db_block]
    set found {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$bterm getName] in [concat {scan_en core_clk reg_clk} $skip]} continue
        set pending [list $net]
        set seen {}
        for {set depth 0} {$depth < 16 && [llength $pending] > 0} {incr depth} {
            set next {}
            foreach net $pending {
                if {[dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set inward [expr {[$bterm getIoType] eq "INPUT"}]
                    if {$inward != [$iterm isInputSignal]} continue
                    set name [string map {\\ {}} [$inst getName]]
                    if {[dict exists $clock_pin $name]} {
                        dict set found $name 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
                        if {($inward && [$other isOutputSignal]) || (!$inward && [$other isInputSignal])} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
            set pending $next
        }
    }
    return [lmap name [dict keys $found] { dict get $clock_pin $name }]
}
