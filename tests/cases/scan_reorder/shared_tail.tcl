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

# Read the restitch's plan without changing the database: the part of flow/scan_reorder.tcl
# before it takes the chains apart traces each chain and orders the flops
detailed_placement
set script [open $::env(SCD_ROOT)/flow/scan_reorder.tcl]
set text [read $script]
close $script
set cut [string first "# Take every chain apart" $text]
if {$cut < 0} {
    puts "shared_tail: FAIL the plan's end in flow/scan_reorder.tcl was not found"
    exit 1
}
eval [string range $text 0 [expr {$cut - 1}]]

# Take a chain whose last flop the restitch changes, and whose last flop's output also
# drives logic: only there can a tail taken at the flop's own net move a functional load.
# On a database whose chains the restitch keeps, the fault cannot be planted, and the case
# fails rather than pass.
set planted ""
for {set index 0} {$index < $chain_count && $planted eq ""} {incr index} {
    set last [lindex [lindex $chains $index] 3 end]
    if {[lindex [dict get $ordered $index] end] eq $last} continue
    set net [[$last findITerm QN] getNet]
    if {[llength [$net getBTerms]] > 0} continue
    set loads [scan_loads $net]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "port"} continue
    set hop [lindex $loads 0 2]
    if {![string match *dbITerm $hop]} continue
    set scan_pin "[string map {\\ {}} [[$hop getInst] getName]]/[[$hop getMTerm] getName]"
    set load_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm eq $hop} continue
        set load_pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        break
    }
    if {$load_pin ne ""} {
        set planted $index
    }
}
if {$planted eq ""} {
    puts "shared_tail: FAIL no chain whose last flop the restitch changes has a scan path and a functional load to share"
    exit 1
}
puts "shared_tail: chain $planted ends on [$last getName] now and on [[lindex [dict get $ordered $planted] end] getName] after the restitch"

# Drive both from one buffer, as placement repair can
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -load_pins [get_pins [list $scan_pin $load_pin]] \
    -buffer_name shared_tail -net_name shared_tail_net
puts "shared_tail: [$last getName] drives $scan_pin and $load_pin through one buffer"

# Restitch with the tail taken at the flop's own net, as before the fix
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
