# Shared check procedures

# Read the database, or fail the check where it is missing
proc read_checked_db {prefix database} {
    if {![file exists $database]} {
        puts "$prefix: FAIL $database is missing"
        exit 1
    }
    puts "$prefix: reading $database"
    read_db $database
    return [ord::get_db_block]
}

# Scan inputs and scan output ports that a net reaches through buffers and inverters
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[scan_loads $output]
            }
        }
    }
    return $found
}
