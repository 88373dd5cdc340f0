# Restitch with a shared chain tail

# Load a database after the tree, as the tree stage's hook sees it
source $::env(SCD_FLOW_OBJECTS)/vars.tcl
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(RESULTS_DIR) [file dirname $::env(SCD_REORDER_ODB)]
source $::env(FLOW_HOME)/scripts/load.tcl
load_design [file tail $::env(SCD_REORDER_ODB)] 4_cts.sdc
set ::clock_tree_built 1
source $::env(SCD_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Find chain 0's last flop and a functional load of its output
set net [[$block findBTerm {scan_out[0]}] getNet]
while {[$net getFirstOutput] ne "NULL" && ![string match SDF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
}
set last [[$net getFirstOutput] getInst]
set scan_pin ""
set load_pin ""
foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {$scan_pin eq "" && ([[$iterm getMTerm] getName] eq "SI" || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]])} {
        set scan_pin $name
    } elseif {$load_pin eq ""} {
        set load_pin $name
    }
}
if {$scan_pin eq "" || $load_pin eq "" || [llength [$net getBTerms]] > 0} {
    puts "shared_tail: FAIL no scan path and functional load to share on [$net getName]"
    exit 1
}

# Drive both from one buffer, as placement repair can
detailed_placement
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins [get_pins [list $scan_pin $load_pin]] \
    -buffer_name shared_tail -net_name shared_tail_net
puts "shared_tail: [$last getName] drives $scan_pin and $load_pin through one buffer"

# Restitch with the tail taken at the flop's own net, as before the fix
set script [open $::env(SCD_ROOT)/flow/scan_reorder.tcl]
set text [read $script]
close $script
set old_tail [string map {{set tail [scan_entry $cells $target]} {set tail $hop}} $text]
if {$old_tail eq $text} {
    puts "shared_tail: FAIL the tail line of flow/scan_reorder.tcl was not found"
    exit 1
}
if {[catch {eval $old_tail} message]} {
    puts "shared_tail: restitch stopped: $message"
    exit [expr {[string match *FLW-0908* $message] ? 0 : 1}]
}
puts "shared_tail: FAIL the restitch moved the shared buffer and did not stop"
exit 1
