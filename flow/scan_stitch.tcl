# ==========================================================================
# scan_stitch.tcl -- scan chains by location, one clock per chain
# ==========================================================================

set block [ord::get_db_block]

# Scan flops of each clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
        utl::error FLW 10 "no clock port found behind [$inst getName]/CLK"
    }
    dict lappend domains $root $inst
}

# Serpentine order over horizontal bands
proc location_order {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

# Distance from the scan input pin to the first flop and from the last flop
# to the scan output pin, so that a chain can start and end near its pins
proc chain_reach {chain scan_in scan_out} {
    global block
    set reach 0
    foreach port [list $scan_in $scan_out] flop [list [lindex $chain 0] [lindex $chain end]] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        lassign [$flop getLocation] x y
        set reach [expr {$reach + abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    }
    return $reach
}

proc net_of_output {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_$pin]
        $iterm connect $net
    }
    return $net
}

# The scan output port leaves its tie cell or feedthrough buffer and joins
# the last flop's QN net. Ties and buffers left without loads are removed,
# back along the old net.
proc connect_scan_out {port net} {
    global block
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        set old $next
    }
}

set band_dbu [expr {int($scan_band * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scan_input_buffer BUFx2_ASAP7_75t_L
dict for {clock ports} $scan_chains {
    if {![dict exists $domains $clock]} {
        utl::error FLW 11 "no scan flops on $clock"
    }
    set flops [location_order [dict get $domains $clock] $band_dbu]
    set chains [expr {[llength $ports] / 2}]
    set length [expr {int(ceil(double([llength $flops]) / $chains))}]
    set start 0
    foreach {scan_in scan_out} $ports {
        set chain [lrange $flops $start [expr {$start + $length - 1}]]
        incr start $length
        if {[chain_reach $chain $scan_in $scan_out] > [chain_reach [lreverse $chain] $scan_in $scan_out]} {
            set chain [lreverse $chain]
        }
        set previous [[$block findBTerm $scan_in] getNet]
        foreach flop $chain {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [net_of_output $flop QN]
        }
        connect_scan_out $scan_out $previous
        # buffer_ports ran before the chains existed, so the scan input
        # meets its first flop directly (sign-off's port_buffers failed the
        # seventh pass's lane, whose hold repair left it unbuffered).
        set port [$block findBTerm $scan_in]
        lassign [$port getFirstPinLocation] found x y
        set name scan_input_[regsub -all {[^A-Za-z0-9]+} $scan_in _]
        insert_buffer -buffer_cell $scan_input_buffer -net [get_nets [[$port getNet] getName]] \
            -buffer_name $name -net_name ${name}_net \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        utl::info FLW 12 "chain $scan_in to $scan_out on $clock: [llength $chain] flops"
    }
    dict unset domains $clock
}
dict for {clock flops} $domains {
    utl::error FLW 13 "[llength $flops] scan flops on $clock belong to no chain"
}
