# Sticky write error on spare cells

source $::env(SCD_FLOW_OBJECTS)/vars.tcl
source $::env(PLATFORM_TCL)
read_db $::env(SCD_ECO_START)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Index the instances by their names with the brackets unescaped
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
}

proc cell {pattern} {
    set found [dict filter $::cells key $pattern]
    if {[dict size $found] != 1} {
        utl::error FLW 961 "[dict size $found] cells match $pattern, one expected."
    }
    return [lindex [dict values $found] 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 962 "[$inst getName]/$pin is unconnected."
    }
    return $net
}

proc driver {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        utl::error FLW 963 "Net [$net getName] has no driving cell."
    }
    return [$iterm getInst]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern} {
    if {![string match $pattern [master_of $inst]]} {
        utl::error FLW 964 "[$inst getName] is [master_of $inst], $pattern expected."
    }
}

proc sequential {inst} {
    return [string match {*DFF*} [master_of $inst]] || [string match {SDF*} [master_of $inst]]
}

# Registers in the combinational fan-in of a net
proc fanin_registers {net} {
    set registers {}
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[sequential $inst]} {
            lappend registers [string map {\\ {}} [$inst getName]]
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
    }
    return [lsort -unique $registers]
}

proc expect_registers {net patterns} {
    set registers [fanin_registers $net]
    foreach register $registers {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $register]} {
                set matched 1
            }
        }
        if {!$matched} {
            utl::error FLW 965 "Net [$net getName] depends on $register, outside $patterns."
        }
    }
    puts "spare_eco: net [$net getName] depends on [llength $registers] registers: [lrange $registers 0 3]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::dbu)}]
}

# Follow a clock pin up through the tree's buffers to its port
proc clock_port {inst} {
    set net [pin_net $inst CLK]
    for {set step 0} {$step < 40} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set buffer [driver $net]
        set input [$buffer findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the read path of STATUS bit 2
# The read-data register loads AOI21(NAND2(hold), OAI21(value, read_go), rst). The OAI21's A1
# input carries CONFIG.SHIFT[2] selected by its address and has no other load, so the new term
# is ORed in there. Names and structure were read from the synthesized netlist and are checked.
set read_register [cell {u_csr.axil_rdata\[2\]$*}]
set load_gate [driver [pin_net $read_register D]]
expect_master $load_gate AOI21*
set rst_net [pin_net $load_gate B]
expect_registers $rst_net {u_reg_reset.stage*}
set select_gate [driver [pin_net $load_gate A2]]
expect_master $select_gate OAI21*
set value_net [pin_net $select_gate A1]
expect_registers $value_net {u_csr.shift* u_csr.ar_word*}
if {[llength [$value_net getITerms]] != 2} {
    utl::error FLW 966 "Net [$value_net getName] has other loads than [$select_gate getName]/A1."
}

# Find the STATUS address decode, ar_word == 2, which the other STATUS bits share
set status_gate [cell {_63598_}]
expect_master $status_gate AND2*
set status_net [pin_net $status_gate Y]
expect_registers $status_net {u_csr.ar_word*}
if {[llength [fanin_registers $status_net]] != 10} {
    utl::error FLW 967 "Net [$status_net getName] does not decode all ten address bits."
}

# Find the registered write response in true polarity, behind the inverters to the ports
proc response_net {pattern} {
    set register [cell $pattern]
    foreach iterm [[pin_net $register QN] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [master_of $inst]]} {
            return [list $register [pin_net $inst Y]]
        }
    }
    utl::error FLW 968 "No inverter on the output of [$register getName]."
}
lassign [response_net {u_csr.axil_bvalid$*}] bvalid_register bvalid_net
lassign [response_net {u_csr.axil_bresp\[1\]$*}] bresp_register bresp_net
puts "spare_eco: read value [$value_net getName], STATUS select [$status_net getName],\
    reset [$rst_net getName], bvalid [$bvalid_net getName], bresp\[1\] [$bresp_net getName]"

# Pick the cluster whose reg_clk spare flop lies nearest to the read-data register
set best {}
dict for {name inst} $cells {
    if {![regexp {^spare_c\d+_dff\d$} $name]} continue
    if {[clock_port $inst] ne "reg_clk"} continue
    set reach [distance $inst $read_register]
    if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $inst $reach]
    }
}
if {$best eq ""} {
    utl::error FLW 969 "No spare flop on reg_clk."
}
lassign $best flop reach
regexp {^(spare_c\d+)_} [$flop getName] -> cluster
puts [format "spare_eco: %s on reg_clk, %.1f um from %s" [$flop getName] $reach [$read_register getName]]

# Decode the response in the cluster nearest to the response registers
# They sit beside their ports, far from the read-data registers, so only the decoded event
# crosses over, on one net, and the two port nets get short branches.
set best {}
dict for {name inst} $cells {
    if {![regexp {^spare_c\d+_nand20$} $name]} continue
    set reach [expr {[distance $inst $bvalid_register] + [distance $inst $bresp_register]}]
    if {$best eq "" || $reach < [lindex $best 1]} {
        set best [list $inst $reach]
    }
}
set nand [lindex $best 0]
puts [format "spare_eco: %s %.1f um from %s and %.1f um from %s, %.1f um from %s" [$nand getName] \
    [distance $nand $bvalid_register] [$bvalid_register getName] [distance $nand $bresp_register] \
    [$bresp_register getName] [distance $nand $flop] [$flop getName]]

set aoi [cell ${cluster}_aoi210]
set inverter [cell ${cluster}_inv0]
set ao22 [cell ${cluster}_ao220]
set tiehi_net [$block findNet ${cluster}_tiehi0_net]
regexp {^(spare_c\d+)_} [$nand getName] -> event_cluster
set ties {}
foreach tie_cluster [lsort -unique [list $cluster $event_cluster]] {
    lappend ties [$block findNet ${tie_cluster}_tiehi0_net] [$block findNet ${tie_cluster}_tielo0_net]
}
foreach inst [list $nand $aoi $inverter $ao22] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            utl::error FLW 970 "Spare [$inst getName] is already in use."
        }
    }
}
if {[[pin_net $flop D] getName] ne "${cluster}_tielo0_net"} {
    utl::error FLW 971 "Spare [$flop getName] has D on [[pin_net $flop D] getName], not on its tie."
}

# Record every cell, so that the route can be shown to have moved none
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [master_of $inst] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set before [cell_state]

# Rewire inside the incremental global route, which follows every connection change
# With SCD_ECO_ROUTE=0 the script only rewires, which checks the connections on a database
# that is placed but not yet routed.
set route [expr {[info exists ::env(SCD_ECO_ROUTE)] ? $::env(SCD_ECO_ROUTE) : 1}]
if {$route} {
    global_route -start_incremental
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    puts "spare_eco: [$inst getName]/$pin from [expr {$old eq "NULL" ? "none" : [$old getName]}] to [$net getName]"
}

# Release the spares from dont_touch while they are rewired
set spares [list $flop $nand $aoi $inverter $ao22]
foreach inst $spares {
    $inst setDoNotTouch 0
}
foreach net $ties {
    $net setDoNotTouch 0
}

# Build the sticky bit: D = ~(QN & NAND2(bvalid, bresp[1]) | rst)
set event_net [odb::dbNet_create $block spare_write_error_event_n]
set next_net [odb::dbNet_create $block spare_write_error_next]
set status_bit_net [odb::dbNet_create $block spare_write_error_status]
set read_net [odb::dbNet_create $block spare_write_error_read]
# A spare flop joins its chain only before detailed placement, so on an earlier database its
# QN gets a net of its own here.
set flop_qn [[$flop findITerm QN] getNet]
if {$flop_qn eq "NULL"} {
    set flop_qn [odb::dbNet_create $block spare_write_error_status_n]
    rewire $flop QN $flop_qn
}
rewire $nand A $bvalid_net
rewire $nand B $bresp_net
rewire $nand Y $event_net
rewire $aoi A1 $flop_qn
rewire $aoi A2 $event_net
rewire $aoi B $rst_net
rewire $aoi Y $next_net
rewire $flop D $next_net

# Join the bit to the STATUS read: A1 of the read OAI21 takes AO22(value, 1, select, bit)
rewire $inverter A $flop_qn
rewire $inverter Y $status_bit_net
rewire $ao22 A1 $value_net
rewire $ao22 B1 $status_net
rewire $ao22 B2 $status_bit_net
rewire $ao22 Y $read_net
rewire $select_gate A1 $read_net
if {[[pin_net $ao22 A2] getName] ne [$tiehi_net getName]} {
    utl::error FLW 972 "[$ao22 getName]/A2 is not on [$tiehi_net getName]."
}

foreach inst $spares {
    $inst setDoNotTouch 1
}
foreach net $ties {
    $net setDoNotTouch 1
}

if {!$route} {
    write_db $::env(SCD_ECO_OUT)
    puts "spare_eco: wrote $::env(SCD_ECO_OUT) with the spares connected and not routed"
    exit
}

# Take the wires off every touched net and route them again
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "spare_eco: rerouting [dict size $touched] nets: [lsort [dict keys $touched]]"
global_route -end_incremental

detailed_route -output_drc $::env(SCD_ECO_REPORTS)/6_0_trial_drc.rpt -verbose 1

# Check that no cell was added, removed, moved or changed
set after [cell_state]
set changed 0
dict for {name state} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $state} {
        incr changed
        puts "spare_eco: cell $name changed from $state to [expr {[dict exists $after $name] ? [dict get $after $name] : "nothing"}]"
    }
}
incr changed [expr {[dict size $after] - [dict size $before]}]
if {$changed} {
    utl::error FLW 973 "$changed cells changed during the change."
}
puts "spare_eco: [dict size $after] cells, none added, removed, moved or resized"

write_db $::env(SCD_ECO_OUT)
puts "spare_eco: wrote $::env(SCD_ECO_OUT)"
