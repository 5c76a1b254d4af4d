# ==========================================================================
# scan_shift.tcl -- scan chain table and netlist for the shift simulation
# ==========================================================================

set level  $::env(LEVEL)
set out    $::env(SCAN_OUT)
set fault  [expr {[info exists ::env(SCAN_FAULT)] ? $::env(SCAN_FAULT) : ""}]

if {![file exists $::env(SCAN_DB)]} {
    puts "SCAN-SHIFT FAIL $level: no database $::env(SCAN_DB)"
    exit 1
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
file mkdir $out

# --------------------------------------------------------------- tracing

# Scan inputs of flops and blocks and scan output ports that a net reaches
# through buffers and inverters, each with the inverters on the way. Every
# scan flop inverts too, since it has only the QN output.
proc chain_successors {net} {
    set found {}
    set nets [list [list $net 0]]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach item $nets {
            lassign $item net inverters
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port $bterm $inverters]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                set pin    [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    if {$pin eq "scan_in"} {
                        lappend found [list block $iterm $inverters]
                    }
                } elseif {$pin eq "SI" && [string match SDFH* [$master getName]]} {
                    lappend found [list flop $iterm $inverters]
                } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                    lappend next [list [[$inst findITerm Y] getNet] $inverters]
                } elseif {[regexp {^INV} [$master getName]]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$inverters + 1}]]
                }
            }
        }
        set nets {}
        foreach item $next {
            if {[lindex $item 0] ne "NULL"} {
                lappend nets $item
            }
        }
    }
    return $found
}

# Chains of the partitions, as traced in their own databases
proc block_chain {master} {
    global out
    set table [file join [file dirname $out] $master $master.chains]
    if {![file exists $table]} {
        error "no chain table $table for the block $master"
    }
    set channel [open $table]
    set rows [split [string trim [read $channel]] "\n"]
    close $channel
    if {[llength $rows] != 1} {
        error "$table holds [llength $rows] chains, one expected"
    }
    lassign [lindex $rows 0] index scan_in scan_out flops inverters
    return [list $flops $inverters]
}

# One chain from its input port: {flops inverters own_flops_in_order}
proc trace_chain {scan_in scan_out} {
    global block
    set net       [[$block findBTerm $scan_in] getNet]
    set flops     0
    set inverters 0
    set order     {}
    set limit      [llength [$block getInsts]]
    while 1 {
        set found [chain_successors $net]
        if {[llength $found] != 1} {
            error "chain $scan_in breaks after $flops flops: net [$net getName] reaches [llength $found] scan inputs or ports"
        }
        lassign [lindex $found 0] kind object path_inverters
        incr inverters $path_inverters
        switch $kind {
            port {
                if {[$object getName] ne $scan_out} {
                    error "chain $scan_in ends at [$object getName], not $scan_out"
                }
                return [list $flops $inverters $order]
            }
            flop {
                set inst [$object getInst]
                lappend order $inst
                incr flops
                set net [[$inst findITerm QN] getNet]
            }
            block {
                set inst [$object getInst]
                lassign [block_chain [[$inst getMaster] getName]] block_flops block_inverters
                incr flops $block_flops
                incr inverters $block_inverters
                set net [[$inst findITerm scan_out] getNet]
            }
        }
        if {$flops > $limit || $net eq "NULL"} {
            error "chain $scan_in loops or ends open after $flops flops"
        }
    }
}

# --------------------------------------------------------------- chains

# Every scan input bit starts a chain, to the scan output of the same index.
set inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in(\[([0-9]+)\])?$} [$bterm getName] -> - index]} {
        lappend inputs [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
    }
}
if {![llength $inputs]} {
    puts "SCAN-SHIFT FAIL $level: no scan_in port"
    exit 1
}

set table     {}
set plusargs  {}
set chained   0
set orders    {}
foreach item [lsort -integer -index 0 $inputs] {
    lassign $item index scan_in
    set scan_out [string map {scan_in scan_out} $scan_in]
    if {[catch {trace_chain $scan_in $scan_out} result]} {
        puts "SCAN-SHIFT FAIL $level: $result"
        exit 1
    }
    lassign $result flops inverters order
    set invert [expr {($flops + $inverters) % 2}]
    incr chained [llength $order]
    dict set orders $index $order
    lappend table [list $index $scan_in $scan_out $flops $inverters]
    lappend plusargs "+chain${index}_length=$flops" "+chain${index}_invert=$invert"
    puts "chain $scan_in to $scan_out: $flops flops, $inverters inverters, [expr {$invert ? {inverting} : {not inverting}}]"
}

# Own scan flops outside every chain would not be flushed.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    puts "SCAN-SHIFT FAIL $level: [expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
    exit 1
}

# --------------------------------------------------------------- netlist

# The kit's simulation models are RVT only. The function of a cell does not
# depend on its threshold voltage, so every cell takes the RVT name.
proc write_netlist {file} {
    write_verilog $file.tmp
    set channel [open $file.tmp]
    set text [read $channel]
    close $channel
    regsub -all -line {^(\s+\w+_ASAP7_75t)_(L|SL) } $text {\1_R } text
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
    file delete $file.tmp
}

# --------------------------------------------------------------- faults

# A copy with one fault in the middle of the first chain that has own
# flops: cut leaves one scan input open, bypass joins the next flop's scan
# input to that flop's, so the chain is one flop shorter.
if {$fault ne ""} {
    set order {}
    dict for {index chain} $orders {
        if {[llength $chain] >= 3} {
            set order $chain
            break
        }
    }
    if {![llength $order]} {
        puts "SCAN-SHIFT FAIL $level: no chain to place the fault in"
        exit 1
    }
    set middle [expr {[llength $order] / 2}]
    set victim [lindex $order $middle]
    set si     [$victim findITerm SI]
    switch $fault {
        cut {
            $si disconnect
        }
        bypass {
            set feed [$si getNet]
            set next_si [[lindex $order [expr {$middle + 1}]] findITerm SI]
            $next_si disconnect
            $next_si connect $feed
        }
        default {
            puts "SCAN-SHIFT FAIL $level: unknown fault $fault"
            exit 1
        }
    }
    set what [dict get {cut "scan input left open" bypass "left out of its chain"} $fault]
    puts "fault $fault: flop $middle of [llength $order], [$victim getName], $what"
    write_netlist $out/$level.$fault.v
    exit 0
}

# --------------------------------------------------------------- good netlist

set channel [open $out/$level.chains w]
puts $channel [join $table "\n"]
close $channel
set channel [open $out/$level.plusargs w]
puts $channel [join [concat "+level=$level" "+chains=[llength $table]" $plusargs] "\n"]
close $channel

write_netlist $out/$level.v

# Ports alone, for top-level runs that judge only the top's own chains
set channel [open $out/$level.v]
set stub {}
set header 1
foreach line [split [read $channel] "\n"] {
    if {!$header && ![regexp {^\s*(input|output|inout)\s} $line]} {
        break
    }
    if {[string match {*);} $line]} {
        set header 0
    }
    lappend stub $line
}
close $channel
set channel [open $out/$level.ports.v w]
puts $channel [join [concat $stub endmodule] "\n"]
close $channel

