# Scan enable timing in the shift mode

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
set database $::env(SCD_ODB)
set constraints $::env(SCD_SCAN_SDC)
puts "scan_en_timing: reading $database with $constraints"
read_db $database
read_sdc $constraints

# Collect the test enables that scan_en must reach
set enables {}
set flops 0
set gates 0
foreach pin [get_pins -hierarchical */SE] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match SDF* $master]} {
        incr flops
    } elseif {[string match ICG* $master]} {
        incr gates
    } else {
        continue
    }
    lappend enables [get_full_name $pin]
}
puts "scan_en_timing: $flops scan flops and $gates clock gates"

# Find the enables that a path from scan_en reaches, for setup and for hold
# Only reach is judged. Before the repair at placement the enable net is unbuffered and its
# slack means nothing, so the slack is printed for information and sign-off judges it.
set failed 0
foreach delay {max min} check {setup hold} {
    set reached [dict create]
    set worst ""
    foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
                          -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set reached [get_full_name [$path_end pin]] 1
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    set missing {}
    foreach pin $enables {
        if {![dict exists $reached $pin]} { lappend missing $pin }
    }
    if {$worst eq ""} {
        puts "scan_en_timing: FAIL no $check path starts at scan_en"
        incr failed
        continue
    }
    puts [format "scan_en_timing: %s: %d of %d enables reached, worst slack %.1f ps (not judged)" \
              $check [expr {[llength $enables] - [llength $missing]}] [llength $enables] [sta::time_sta_ui $worst]]
    if {[llength $missing] > 0} {
        puts "scan_en_timing: FAIL $check misses [llength $missing] enables, first [lrange $missing 0 2]"
        incr failed
    }
}

if {$failed > 0} {
    puts "scan_en_timing: FAIL"
    exit 1
}
puts "scan_en_timing: PASS"
