# ==========================================================================
# revision_b.tcl -- chip-floorplan ECO on the routed revision A top
# ==========================================================================

# Revision B moves the result pins to the east half of the north edge and
# tightens the request input budget. The clock tree and the partitions are
# frozen, so the script only resizes hold buffers on the request inputs,
# places the result pins again and routes what changed. The timing ECO
# (eco.tcl) then runs on this database with the revision B budgets.

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
source $flow_dir/route_access.tcl
source $flow_dir/../scripts/clock_report.tcl
set_thread_count $::env(THREADS)

set reports $build/reports
file mkdir $reports
set base $::env(BUILD_ROOT)/$level/final

set corners {SS TT FF}
read_corner_views $corners $hard_blocks
read_db $base/$level.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
foreach corner $corners {
    read_spef -corner $corner $base/$level.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set request [get_ports {req_valid* req_group* req_profile* req_key*}]

# Worst slack of a check at one corner over a set of paths, in ps
proc worst_slack {side corner args} {
    set ends [find_timing_paths -path_delay $side -corner $corner {*}$args]
    if {![llength $ends]} {
        return 1e9
    }
    return [get_property [lindex $ends 0] slack]
}

clock_report
timing_summary $corners
utl::info FLW 90 [format "revision B budgets on revision A: request inputs %.1f ps, result outputs %.1f ps at SS" \
    [worst_slack max SS -from $request] [worst_slack max SS -to [get_ports res_*]]]

# --------------------------------------------------------------- request inputs

# The request input registers are clocked about 90 ps before the ports'
# reference at SS and about 70 ps after it at FF, so each input carries
# hold buffers for FF that cost two to three times their delay at SS.
# Hold repair at global route, on estimated parasitics, left many inputs
# with more than FF needs on extracted ones. On each input that misses
# the revision B setup budget, each hold buffer is swapped for the
# smallest of the kit's hold buffers with which hold at TT and FF keeps
# its margin. The swap keeps the cell's origin, and each smaller buffer is
# narrower, so no cell moves.
#
# Hold keeps 7 ps over the top's hold repair margin for the route. The
# route moved the setup of the swapped inputs by up to 6.1 ps at SS, and
# sign-off, which times each corner alone, took its reference register
# 3.4 ps later than this session does (run revb-diag-1), so setup keeps
# 15 ps.
set hold_margin  12
set setup_margin 15
set hold_sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc hold_kept {pin} {
    global hold_margin
    foreach corner {TT FF} {
        if {[worst_slack min $corner -to $pin] < $hold_margin} {
            return 0
        }
    }
    return 1
}

# Buffers between a request register's data pin and its port
proc request_buffers {pin} {
    set buffers {}
    set iterm [sta::sta_to_db_pin $pin]
    while {[$iterm getNet] ne "NULL"} {
        set driver NULL
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(HB|BUF)} [[$inst getMaster] getName]]} {
            break
        }
        lappend buffers $inst
        set iterm [$inst findITerm A]
    }
    return $buffers
}

# A path end lives only until the next timing query, so the endpoints are
# taken from them at once.
set resized {}
set pins {}
foreach end [find_timing_paths -path_delay max -corner SS -from $request -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
}
foreach pin $pins {
    set buffers {}
    foreach inst [request_buffers $pin] {
        set size [lsearch $hold_sizes [[$inst getMaster] getName]]
        if {$size > 0} {
            lappend buffers [list $inst $size]
        }
    }
    foreach entry [lsort -integer -decreasing -index 1 $buffers] {
        lassign $entry inst size
        set original [$inst getMaster]
        for {set smaller 0} {$smaller < $size} {incr smaller} {
            $inst swapMaster [[ord::get_db] findMaster [lindex $hold_sizes $smaller]]
            if {[hold_kept $pin]} {
                break
            }
            $inst swapMaster $original
        }
        if {$smaller < $size} {
            lappend resized [$inst getName]
        }
        if {[worst_slack max SS -to $pin] >= $setup_margin} {
            break
        }
    }
}
set smaller [llength $resized]

# Inputs short of hold
# Revision A leaves request inputs with 3 to 5 ps of hold at FF, under the
# top's 5 ps hold repair margin. The timing ECO put an HB4xp67 before each,
# timed at about 108 ps at SS without its new net's wire. Routed, it cost
# 145 to 160 ps, and three inputs missed the budget by up to 14.8 ps (runs
# revb-6, signoff-revb-2, revb-diag-1). Instead, the input buffer of each
# input short of the hold margin at TT or FF is swapped here for the
# smallest hold buffer, no wider than it, that keeps both margins.
set short {}
foreach corner {TT FF} {
    foreach end [find_timing_paths -path_delay min -corner $corner -from $request -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $end endpoint]
        dict set short [get_full_name $pin] $pin
    }
}
set still_short 0
dict for {name pin} $short {
    foreach inst [request_buffers $pin] {
        set original [$inst getMaster]
        if {![string match BUF* [$original getName]]} {
            continue
        }
        foreach size $hold_sizes {
            set master [[ord::get_db] findMaster $size]
            if {[$master getWidth] > [$original getWidth]} {
                break
            }
            $inst swapMaster $master
            if {[hold_kept $pin] && [worst_slack max SS -to $pin] >= $setup_margin} {
                lappend resized [$inst getName]
                break
            }
            $inst swapMaster $original
        }
        break
    }
    if {![hold_kept $pin]} {
        incr still_short
    }
}
utl::info FLW 91 [format "%d hold buffers on %d request inputs made smaller, %d input buffers made hold buffers on %d inputs short of hold (%d left short); request inputs %.1f ps at SS, %.1f ps of hold at FF" \
    $smaller [llength $pins] [expr {[llength $resized] - $smaller}] [dict size $short] $still_short \
    [worst_slack max SS -from $request] [worst_slack min FF -from $request]]

# --------------------------------------------------------------- result pins

# The result pins go to the north edge of the north-east region on M5,
# lane by lane from west to east, each lane's valid, next hop, hash and
# status in bit order. West of the region the maintenance partition ends
# 0.73 um below the edge, which leaves no room to route along it. The
# pins are spread evenly, 1 um clear of the partition, and kept off the
# M5 tracks beside the power straps, which end 0.5 um below the edge.
proc lane_result {k} {
    set names [list "res_valid\[$k\]"]
    foreach {bus width} {res_next_hop 14 res_hash 16 res_status 3} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$bus\[[expr {$width * $k + $bit}]\]"
        }
    }
    return $names
}
set result_pins {}
for {set k 0} {$k < 4} {incr k} {
    lappend result_pins {*}[lane_result $k]
}
if {[llength $result_pins] != [llength [get_ports res_*]]} {
    error "the result pin order names [llength $result_pins] pins, the design has [llength [get_ports res_*]]"
}

set die  [$block getDieArea]
set tech [ord::get_db_tech]
set m5   [$tech findLayer M5]
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_origin track_count track_pitch

set strap_keepout [expr {round(0.25 * $dbu)}]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m5} {
                lappend straps [list [expr {[$box xMin] - $strap_keepout}] [expr {[$box xMax] + $strap_keepout}]]
            }
        }
    }
}
proc track_free {x} {
    global straps
    foreach strap $straps {
        if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
            return 0
        }
    }
    return 1
}

set partition_clearance 1.0
set span_low  [expr {[[[lindex [instances_of ecmp_maint] 0] getBBox] xMax] + round($partition_clearance * $dbu)}]
set span_high [expr {[$die xMax] - round($plan_margin * $dbu)}]
set step [expr {double($span_high - $span_low) / [llength $result_pins]}]
set pin_width  0.024
set pin_length 0.084
set index 0
set last -1
foreach name $result_pins {
    set goal [expr {$span_low + ($index + 0.5) * $step}]
    set track [expr {max(round(($goal - $track_origin) / double($track_pitch)), $last + 2)}]
    while {![track_free [expr {$track_origin + $track * $track_pitch}]]} {
        incr track
    }
    set last $track
    set x [expr {$track_origin + $track * $track_pitch}]
    if {$x > $span_high} {
        error "result pin $name falls past the east end of its span"
    }
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    place_pin -pin_name $name -layer M5 -pin_size [list $pin_width $pin_length] \
        -location [list [expr {double($x) / $dbu}] [expr {double([$die yMax]) / $dbu - $pin_length / 2}]] \
        -force_to_die_boundary
    incr index
}
utl::info FLW 92 [format "%d result pins on the north edge from x %.2f to %.2f um" [llength $result_pins] \
    [expr {double($span_low) / $dbu}] [expr {double($x) / $dbu}]]

# --------------------------------------------------------------- route

# As at the timing ECO, the global router runs one layer above the top's
# own, with that layer's capacity taken away.
set above [[[$tech findLayer $route_top_layer] getUpperLayer] getUpperLayer]
set_routing_layers -signal $min_signal_layer-[$above getName] -clock $min_clock_layer-[$above getName]
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_global_routing_layer_adjustment [$above getName] 1.0

remove_fillers
global_route -start_incremental
set torn {}
foreach name $result_pins {
    lappend torn [[$block findBTerm $name] getNet]
}
foreach name $resized {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend torn [$iterm getNet]
        }
    }
}
set torn [lsort -unique $torn]
foreach net $torn {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 93 "the wires of [llength $torn] nets are routed again"
global_route -end_incremental -congestion_report_file $reports/revision_b_congestion.rpt -allow_congestion
set_routing_layers -signal $min_signal_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
global_connect

# The top carries its router markers on, as at its detailed route, and
# the timing ECO that follows routes again. The route is retried on pins
# without an access point, three times in all (route_access.tcl): on the
# eighth pass it stopped so on response_entry[140]_reg/SE, a pin of a net
# that the stage had not touched (run revb-7).
set access_retries 0
set handled {}
route_with_access_retries [list -output_drc $reports/revision_b_drc.rpt -output_maze $build/revision_b_maze.log \
    -droute_end_iter [expr {min($level_route_end_iteration, 4)}] -verbose 1] 3 access_retries handled
set file [open $reports/revision_b_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers} {
    utl::warn FLW 94 "the revision B route leaves $markers markers (reports/revision_b_drc.rpt)"
}

filler_placement $fill_cells
check_placement -verbose
global_connect
report_design_area
write_stage $build 5_route
