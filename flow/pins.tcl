# Pin sides

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc span {low high} {
    return [format "%.3f-%.3f" [microns $low] [microns $high]]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_halo [dbu 2.0]

# Spread the stream inputs along the whole west edge, which no macro touches
set west [port_names {vox_* wgt_*}]
set_io_pin_constraint -pin_names $west \
    -region left:[span [expr {[$die yMin] + $pin_halo}] [expr {[$die yMax] - $pin_halo}]]

# Keep east pins below the keep-out
set keepout_south [$die yMax]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set keepout_south [expr {min($keepout_south, [[$blockage getBBox] yMin])}]
    }
}
set east [port_names {feat_* coord_*}]
set_io_pin_constraint -pin_names $east \
    -region right:[span [$die yMin] [expr {$keepout_south - $pin_halo}]]

# Put the register, clock, reset and scan pins along the south edge
set south [port_names {axil_* core_clk reg_clk core_rst_n reg_rst_n scan_*}]
set_io_pin_constraint -pin_names $south \
    -region bottom:[span [expr {[$die xMin] + $pin_halo}] [expr {[$die xMax] - $pin_halo}]]

utl::info FLW 110 "Pins constrained: [llength $west] west, [llength $east] east, [llength $south] south."
set unplaced [expr {[llength [port_names *]] - [llength $west] - [llength $east] - [llength $south]}]
if {$unplaced != 0} {
    utl::error FLW 111 "$unplaced ports have no side."
}
