# Scan chain trace

source [file dirname [info script]]/scan_load.tcl
set block [ord::get_db_block]
set work $::env(SCD_SCAN_WORK)
set failures 0

proc fail {message} {
    upvar #0 failures failures
    puts "scan_shift: FAIL  $message"
    incr failures
}

# Scan inputs and scan output ports that a net reaches through buffers and inverters, each
# with the count of inverters on its way
proc scan_loads {net inversions} {
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        switch -glob -- [[$inst getMaster] getName] {
            SDF* {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            }
            BUF* - HB* {
                lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $inversions]
            }
            INV* {
                lappend found {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return $found
}

# Follow a clock net back through buffers, inverters and clock gates to its input port
proc clock_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - HB* { set net [[$inst findITerm A] getNet] }
            INV* - CKINV* {
                set net [[$inst findITerm A] getNet]
                incr inversions
            }
            default break
        }
    }
    return [list "" $inversions]
}

# Collect the flops, which must all be scan flops
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        fail "[$inst getName] is a $master, not a scan flop"
    }
}
puts "scan_shift: [llength $scan_flops] scan flops in $design"

set chain_count [llength [lsearch -all -inline [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*\]}]]
if {$chain_count == 0} {
    fail "the design has no scan_in port"
}

# Trace each chain from its scan input to its scan output
set chained [dict create]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    set length 0
    set inversions 0
    set clocks {}
    set first ""
    set last ""
    set ended 0
    while {1} {
        set loads [scan_loads $net 0]
        if {[llength $loads] != 1} {
            set names [lmap load $loads {
                expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}
            }]
            fail "chain $index branches or breaks after $length flops (loads: $names)"
            break
        }
        lassign [lindex $loads 0] kind target hops
        incr inversions $hops
        if {$kind eq "port"} {
            set ended [expr {$target eq "scan_out\[$index\]"}]
            if {!$ended} { fail "chain $index ends on $target" }
            break
        }
        if {[dict exists $chained $target]} {
            fail "chain $index meets [$target getName] of chain [dict get $chained $target] again"
            break
        }
        dict set chained $target $index

        # Check the clock of each flop on the way
        lassign [clock_source [[$target findITerm CLK] getNet]] port clock_inversions
        if {[string match SDFL* [[$target getMaster] getName]]} { incr clock_inversions }
        if {$port eq ""} {
            fail "[$target getName] on chain $index has no clock from a port"
        } elseif {$clock_inversions % 2} {
            fail "[$target getName] on chain $index captures on the falling edge of $port"
        }
        lappend clocks $port

        if {$first eq ""} { set first [$target getName] }
        set last [$target getName]
        incr length
        incr inversions
        set net [[$target findITerm QN] getNet]
    }

    set clocks [lsort -unique $clocks]
    set polarity [expr {$inversions % 2 ? "inverting" : "non-inverting"}]
    puts "scan_shift: chain $index has $length flops on [join $clocks {, }], $polarity, from $first to $last"
    if {[llength $clocks] != 1 || [lindex $clocks 0] ni {core_clk reg_clk}} {
        fail "chain $index is clocked by '$clocks', not by core_clk or reg_clk alone"
    }
    if {$ended && $length == 0} {
        fail "chain $index holds no flop"
    }
    lappend chains [list $length [expr {$inversions % 2}] [expr {[lindex $clocks 0] eq "reg_clk"}]]
}

# Check that every scan flop sits on a chain
# At global placement the spare flops still wait for their chains, with SI on a tie cell and
# QN open, because the flow stitches them in just before detailed placement.
set global [expr {[info exists ::env(SCAN_PLACEMENT)] && $::env(SCAN_PLACEMENT) eq "global"}]
set unchained {}
set waiting 0
foreach inst $scan_flops {
    if {[dict exists $chained $inst]} continue
    set scan_input [[$inst findITerm SI] getNet]
    set tie ""
    if {$scan_input ne "NULL" && [$scan_input getFirstOutput] ne "NULL"} {
        set tie [[[$scan_input getFirstOutput] getInst] getMaster]
    }
    if {$global && [string match spare_* [$inst getName]] && [[$inst findITerm QN] getNet] eq "NULL"
        && $tie ne "" && [string match TIELO* [$tie getName]]} {
        incr waiting
        continue
    }
    lappend unchained [$inst getName]
}
if {$waiting > 0} {
    puts "scan_shift: $waiting spare flops wait for their chains at global placement"
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops are on no chain ([lrange $unchained 0 4])"
}
puts "scan_shift: $chain_count chains hold [dict size $chained] of [llength $scan_flops] scan flops"

if {$failures > 0} {
    puts "scan_shift: chain trace found $failures faults"
    exit 1
}

# Write the chain table for the testbench
set table [open $work/chains.svh w]
puts $table "// Scan chains traced from $design"
puts $table ""
puts $table "localparam int CHAIN_COUNT = $chain_count;"
foreach {function type column} {chain_length int 0 chain_inverted bit 1 chain_on_reg_clk bit 2} {
    puts $table ""
    puts $table "function automatic $type ${function}(input int chain);"
    puts $table "  case (chain)"
    set index 0
    foreach chain $chains {
        puts $table "    $index: return [lindex $chain $column];"
        incr index
    }
    puts $table "    default: return 0;"
    puts $table "  endcase"
    puts $table "endfunction"
}
close $table

# Write the netlist when the design came as a database
if {[string match *.odb $design]} {
    write_netlist $work/netlist.v
    puts "scan_shift: wrote $work/netlist.v"
}
