# Clock tree preparation

# Release the registers that placement kept FIRM, so that later legalization may move them
# The spare cells stay FIRM.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the
# registers, so they are hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 601 "Disconnected [llength $::sram_clock_pins] SRAM clock pins ahead of the tree."
