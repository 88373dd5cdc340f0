# Routed database repair

set round $::env(SCD_ECO_ROUND)
set eco_results $::env(SCD_ECO_RESULTS)
set eco_reports $::env(SCD_ECO_REPORTS)

# Load the routed database of the flow or of the last round, with its extraction
set eco_odb $::env(SCD_ECO_ODB)
set eco_spef $::env(SCD_ECO_SPEF)
set eco_extract 0
source $::env(SCD_ROOT)/flow/eco_load.tcl

# Take out the fillers first, because an edit after the estimate leaves it invalid (EST-0104)
remove_fillers

# Estimate the nets that repair changes from their placement
# Without an estimate (EST-0027) a driver whose net repair splits keeps the extracted load of
# the whole old net, and the new net has no wire. Run 6 so timed two flops behind new buffers
# 34 ps slow at the fast corner, met hold on the estimate and missed it by 11 ps once routed.
# The extraction, read again after the estimate, stays on every net that repair leaves alone.
estimate_parasitics -placement
read_extraction $eco_spef

proc report_state {label} {
    eco_figures "round $::round $label"
    report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 5
}
report_state "before repair"

# Record every instance, so that only new and changed cells move and get new wires
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Record the hold misses on the extraction, with the pins and nets of each path
# repair_timing can leave a miss whose path it never changed: a move that it tries and undoes
# on a net of the path leaves that net with its placement estimate. Run 8's worst endpoint,
# u_psum[3] wd_in[110], so read +10.2 ps after repair on a QN net estimated at 12.6 fF
# (extracted 9.2 fF), and -1.3 ps again once routed and extracted.
proc path_signature {pins} {
    set signature {}
    foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            lappend signature $pin_name
            continue
        }
        set cell [get_cells -of_objects $pin]
        set net [get_nets -quiet -of_objects $pin]
        set net_pins {}
        if {$net ne ""} {
            set net_pins [lsort [lmap net_pin [get_pins -of_objects $net] { get_full_name $net_pin }]]
        }
        lappend signature [list $pin_name [get_property $cell ref_name] $net_pins]
    }
    return $signature
}

proc hold_misses {margin} {
    set misses [dict create]
    foreach corner $::eco_corners {
        foreach path [find_timing_paths -corner $corner -path_delay min -group_path_count 10000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {[dict exists $misses $endpoint] && [lindex [dict get $misses $endpoint] 0] <= $slack} continue
            set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
            dict set misses $endpoint [list $slack $corner [path_signature $pins] $pins]
        }
    }
    return $misses
}
set misses_before [hold_misses $::env(HOLD_SLACK_MARGIN)]
utl::info FLW 811 "[dict size $misses_before] endpoints below the hold margin before repair."

# Repair slew, capacitance, setup and hold on the routed parasitics
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
# Leave out buffer removal where the grade asks for it
# At 1.2 GHz repair_timing crashed in its buffer removal (UnbufferMove, a segfault) on run 28's
# feat_ready paths into the drain; without that move the same round repaired -57.4 ps to -5.8.
set setup_options {}
if {$::env(SCD_ECO_SKIP_BUFFER_REMOVAL)} {
    lappend setup_options -skip_buffer_removal
}
repair_timing -setup {*}$setup_options -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Delay the hold misses whose paths repair left as they were
# Their extracted slack still holds, whatever the estimate now says, so each endpoint gets
# one hold buffer ahead of it, the cell that repair_timing uses for hold.
set hold_cell BUFx2_ASAP7_75t_R
set delayed {}
dict for {endpoint miss} $misses_before {
    lassign $miss slack corner signature pins
    set pin [get_pins -quiet $endpoint]
    if {$pin eq "" || [path_signature $pins] ne $signature} continue
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name hold_eco -net_name hold_eco_net
    lappend delayed [format "%s (%.1f ps at %s)" $endpoint $slack $corner]
}
utl::info FLW 812 "Delayed [llength $delayed] hold misses that repair left unchanged: $delayed"

# Buffer the loads that repair left over the slew limit, halfway along their wire
# repair_design spaces its repeaters by the platform's wire estimate, and on a few long nets
# the extraction reads far more wire than that (run 6: net5429 drove 16 loads 50 um away,
# 32.4 fF of extracted wire, 349 ps at the loads), so that it inserts nothing. The step comes
# after the last repair, so that no repair times the new buffers on a stale estimate. The
# round's own extraction judges them.
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_report [sta::redirect_string_end]
set far_loads [dict create]
set seen [dict create]
foreach line [split $slew_report "\n"] {
    if {![regexp {^((\S+)/(\S+))\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name inst_name term_name]} continue
    # The database keeps the brackets of a register's name escaped, the timer does not.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        utl::warn FLW 804 "No instance $inst_name for the slew miss at $pin_name."
        continue
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || !([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    # A driver over the limit gets every load of its net buffered, a load only itself
    # Run 22's ECO round (1.2 GHz) had an AO22x1 drive one flop 40 um away at 324.7 ps on its
    # output and 328.4 ps at the flop.
    if {[$iterm isInputSignal]} {
        set loads [list $iterm]
    } else {
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} { lappend loads $load }
        }
    }
    foreach load $loads {
        if {[dict exists $seen $load]} continue
        dict set seen $load 1
        dict lappend far_loads [$net getName] \
            [list $load "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
}
set dbu [$block getDbUnitsPerMicron]
set buffered {}
dict for {net_name loads} $far_loads {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] placed driver_x driver_y
    set pins {}
    set load_x 0.0
    set load_y 0.0
    foreach load $loads {
        lassign $load iterm db_name
        lassign [$iterm getAvgXY] placed x y
        set load_x [expr {$load_x + $x / double([llength $loads])}]
        set load_y [expr {$load_y + $y / double([llength $loads])}]
        # The timer takes the name with its brackets plain, or, failing that, escaped
        set pin [get_pins -quiet [string map {\\[ [ \\] ]} $db_name]]
        if {$pin eq ""} {
            set pin [get_pins -quiet $db_name]
        }
        if {$pin eq ""} {
            utl::warn FLW 805 "The timer finds no pin $db_name on $net_name; its load is not buffered."
            continue
        }
        lappend pins $pin
    }
    if {[llength $pins] == 0} continue
    set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
    set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $pins -location [list $x $y] \
        -buffer_name slew_repair -net_name slew_repair_net
    lappend buffered "$net_name ([llength $pins] of [llength $loads] loads)"
}
utl::info FLW 803 "Buffered the far loads of [llength $buffered] of [dict size $far_loads] nets over the slew limit:\
    $buffered"

# Legalize with the unchanged cells locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
# New and resized cells keep a site free on each side, so that they take no pin access from
# the routed cells around them (the router stopped with DRT-1231 on an untouched scan enable
# pin beside a new hold buffer).
foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $changed {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
        lappend changed $inst
    }
}
utl::info FLW 801 "[llength $changed] cells are new, resized or moved."

# Take the wires off every net on a changed cell and route them again
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}

# Route again, too, every net that the last detailed route left with a violation
set drc_report $::env(SCD_ECO_DRC)
if {![file exists $drc_report]} {
    utl::error FLW 807 "The detailed route's violation report $drc_report is missing."
}
set input [open $drc_report]
set violations [read $input]
close $input
set violating {}
foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 808 "No net $name, named in $drc_report."
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
    lappend violating [$net getName]
}
utl::info FLW 809 "[llength [lsort -unique $violating]] nets with routing violations: [lsort -unique $violating]"

foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 802 "Rerouting [dict size $nets] nets."
global_route -end_incremental

# Write the repaired and globally routed database, which flow/eco_route.tcl routes in detail
# in a session of its own. A detailed route that stops takes the wires of the whole database
# with it, so each attempt starts again from this database.
write_db $eco_results/6_0_eco_${round}_grt.odb
write_sdc -no_timestamp $eco_results/6_0_eco_${round}_grt.sdc
report_state "after repair, on the estimate of the changed nets"
