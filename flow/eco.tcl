# ==========================================================================
# eco.tcl -- timing ECO on the routed database, from extracted parasitics
# ==========================================================================

# Hold is repaired at global route from estimated parasitics, which put the
# clock tree's arrivals about a fifth later than extraction does, and not
# by the same amount on every branch. The last misses are therefore found
# and mended here, on the routed and filled database, with the parasitics
# of the kit's extraction rules read at every corner that sign-off times:
#
#   extract (in a session of its own), time SS, TT and FF; if every
#   corner meets its margin and no pin is over its slew or capacitance
#   limit or the clock slew limit, the database passes unchanged.
#   Otherwise: fillers out, incremental global route opened, clock buffers
#   gathered to their sinks, slew and capacitance repair where needed, hold
#   (then setup) repair, the new, resized and moved cells
#   legalized with every other cell locked, the wires of every net whose pins changed or moved torn up,
#   incremental global route closed, detailed route, fill again, and a
#   fresh extraction to report the result.
#
# A router marker left at the end stops the stage, unless the level
# carries its markers on (route_markers_allowed).
#
# A third round mends what the two rounds leave: pins over their slew or
# capacitance limit, router markers and, at a level whose clock tree has
# delay buffers of its own, port registers outside sign-off's window of the
# mean clock arrival. It runs in the same session: from the database read
# again, the router twice stopped on pins of untouched nets without an access
# point (DRT-1231), and each attempt left the next with more to route (752
# markers after three attempts, against 2 in the session's own second round,
# run mend-top-2).

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
source $flow_dir/route_access.tcl
source $flow_dir/eco_procs.tcl
# A level may give hold repair options of its own, such as a higher
# buffer limit.
if {![info exists hold_repair_options]} {
    set hold_repair_options {}
}
# As at the detailed route stage, a level may bound the route
# (level_route_end_iteration), give it fewer tear-up rounds
# (route_marker_rounds) and carry its markers on (route_markers_allowed).
if {![info exists route_marker_rounds]} {
    set route_marker_rounds 2
}
if {![info exists route_markers_allowed]} {
    set route_markers_allowed 0
}
if {[info exists level_route_end_iteration]} {
    set route_end_iteration $level_route_end_iteration
}
# Over the markers that a bounded route carried on, each of the ECO's
# route iterations works the whole design again, so a level that carries
# markers on has its ECO's route bounded at 4 iterations.
if {$route_markers_allowed} {
    set route_end_iteration [expr {min($route_end_iteration, 4)}]
}
source $flow_dir/../scripts/clock_report.tcl
set_thread_count $::env(THREADS)

set reports $build/reports
file mkdir $reports

# Slack that each corner must keep after the ECO, in ps. Flat timing reads
# hold inside a block a few picoseconds worse than the block alone.
set eco_hold_margin  12
set eco_setup_margin 5
set eco_corners      {SS TT FF}

read_corner_views $eco_corners $hard_blocks
read_db $build/5_route.odb
eco_session_setup
set block [ord::get_db_block]

# Extraction drops the router's patches from the wires, and a detailed
# route after it finds the patched nets broken. The routed database is
# therefore extracted in a session of its own (ECO_STEP=extract), and the
# repair session reads that SPEF; the result is extracted only after the
# database has been written.
proc extract_to {name} {
    global platform_dir build
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$name.spef
}
proc read_extracted {name} {
    global build eco_corners
    foreach corner $eco_corners {
        read_spef -corner $corner $build/$name.spef
    }
}

if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    extract_to 5_3_eco_before
    exit
}

read_extracted 5_3_eco_before
# The SDC is read once the parasitics are: its port budgets take as their
# reference the register nearest the mean clock arrival when it is read,
# and sign-off reads it after its SPEF. Read before them, the top's
# reference was a register 22.8 ps after the mean of the extracted fast
# corner, and the ECO read hold on the request inputs that much better
# than sign-off (+6.1 against -16.7 ps at FF, runs eco-top-2 and
# signoff-top-1).
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
clock_report
timing_summary $eco_corners
set hold_before  [worst min]
set setup_before [worst max]
# Pins over their slew or capacitance limit, at any corner
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
utl::info FLW 70 [format "before the ECO: worst hold %.1f ps, worst setup %.1f ps, %d slew or capacitance violations" \
    $hold_before $setup_before $electrical_before]

# Register clock pins are held to the kit's clock slew limit of 60 ps at TT,
# which sign-off judges and Liberty does not give.
set clock_slew_limit 60
set clock_slew_corner TT

# The drivers of register clock pins over the clock slew limit
proc slow_clock_drivers {} {
    global clock_slew_limit clock_slew_corner
    set drivers {}
    foreach pin [all_registers -clock_pins] {
        utl::redirectStringBegin
        report_slews -corner $clock_slew_corner $pin
        set slews [utl::redirectStringEnd]
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $slews -> rise fall]} {
            error "no slew read at [get_full_name $pin]: $slews"
        }
        if {max($rise, $fall) <= $clock_slew_limit} {
            continue
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
        if {$driver ne ""} {
            dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
        }
    }
    return $drivers
}

set slow_clocks [slow_clock_drivers]
set clock_pins_before 0
dict for {driver pins} $slow_clocks {
    incr clock_pins_before [llength $pins]
}
utl::info FLW 100 "before the ECO: $clock_pins_before register clock pins over $clock_slew_limit ps at $clock_slew_corner, on [dict size $slow_clocks] clock nets"

if {$hold_before >= $eco_hold_margin && $setup_before >= $eco_setup_margin && $electrical_before == 0
    && $clock_pins_before == 0} {
    utl::info FLW 71 "every corner meets its margin; the routed database passes unchanged"
    write_stage $build 5_3_eco
    exit
}

# A pin's place in database units; a port's first pin shape
proc pin_location {pin} {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL"} {
        lassign [$db_pin getAvgXY] found x y
        return [list $x $y]
    }
    set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
}

# The data pins of a timing path, from the launching register's output or
# the input port to the endpoint
proc data_pins {path_end} {
    set pins {}
    foreach pin [[$path_end path] pins] {
        lappend pins $pin
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && [$db_pin getIoType] eq "OUTPUT"
            && [[[$db_pin getInst] getMaster] isSequential]} {
            break
        }
    }
    return [lreverse $pins]
}

# Buffers that earlier stages placed for another topology of their net can
# stand off the way between their driver and their load, so the path
# doubles back: on the eighth pass one buffer 77 um north of both put 155 um
# of wire into a request key input of lane 3 (-41.6 ps at SS, run eco-top-7).
# Each buffer or inverter on a path short of the setup margin at SS moves to
# the nearest point of the box that its driver and its load span, when that
# saves more than 10 um of wire and the point lies on no hardened block or
# macro. Legalization puts a cell whose point lies on one at the block's
# edge, wherever that is: on the eighth pass a buffer of a request key net
# from the west strip went so to the far side of lane 2, and the net's far
# end read 516.4 ps against the 320 ps slew limit at SS (runs eco-top-9 and
# signoff-top-6). Returns the moved cells.
proc straighten_paths {margin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved {}
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max [expr {$margin * 1e-12}]] {
        set pins [data_pins $path_end]
        for {set i 1} {$i + 2 < [llength $pins]} {incr i 2} {
            set db_pin [sta::sta_to_db_pin [lindex $pins $i]]
            if {$db_pin eq "NULL"} {
                continue
            }
            set inst [$db_pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master] || [$inst getPlacementStatus] ne "PLACED"
                || [$inst getName] in $moved} {
                continue
            }
            lassign [pin_location [lindex $pins [expr {$i - 1}]]] x0 y0
            lassign [pin_location [lindex $pins [expr {$i + 2}]]] x1 y1
            lassign [$inst getLocation] x y
            set new_x [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
            set new_y [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
            set saved [expr {2.0 * (abs($new_x - $x) + abs($new_y - $y)) / $units}]
            if {$saved <= 10} {
                continue
            }
            set on_block 0
            foreach box $blocks {
                lassign $box bx0 by0 bx1 by1
                if {$new_x >= $bx0 && $new_x <= $bx1 && $new_y >= $by0 && $new_y <= $by1} {
                    set on_block 1
                    break
                }
            }
            if {$on_block} {
                utl::info FLW 112 [format "%s (%s) left at (%.1f, %.1f) um: its point on the path to %s lies on a hardened block or macro" \
                    [$inst getName] $master [expr {double($x) / $units}] [expr {double($y) / $units}] \
                    [get_full_name [$path_end pin]]]
                continue
            }
            $inst setLocation $new_x $new_y
            lappend moved [$inst getName]
            utl::info FLW 99 [format "%s (%s) moved from (%.1f, %.1f) to (%.1f, %.1f) um on the path to %s, %.1f um of wire less" \
                [$inst getName] $master [expr {double($x) / $units}] [expr {double($y) / $units}] \
                [expr {double($new_x) / $units}] [expr {double($new_y) / $units}] \
                [get_full_name [$path_end pin]] $saved]
        }
    }
    return $moved
}

# The tree builder clusters sinks without regard to SRAMs. On the eighth
# pass it put the leaf buffer of seven maintenance registers east of the
# column of u_live and u_state and its sinks west of it, so the leaf net ran
# 115 um over and beside the SRAMs and its pins read 101 ps at TT (run
# signoff-maint-14). A clock buffer that drives pins over the clock slew
# limit moves to the nearest point of the box that its sinks span, when it
# stands more than 5 um outside it. Returns the moved cells.
proc gather_clock_buffers {drivers} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved {}
    dict for {name pins} $drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^BUF} [[$inst getMaster] getName]]
            || [$inst getPlacementStatus] ne "PLACED"} {
            utl::warn FLW 101 "$name drives [llength $pins] clock pins over the limit and is not a placed buffer; left as it is"
            continue
        }
        set output [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
        set x_min 1e12
        set y_min 1e12
        set x_max -1e12
        set y_max -1e12
        foreach sink [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
            lassign [pin_location $sink] x y
            set x_min [expr {min($x_min, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set x_max [expr {max($x_max, $x)}]
            set y_max [expr {max($y_max, $y)}]
        }
        lassign [$inst getLocation] x y
        set new_x [expr {int(min(max($x, $x_min), $x_max))}]
        set new_y [expr {int(min(max($y, $y_min), $y_max))}]
        set distance [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $units}]
        if {$distance <= 5} {
            utl::warn FLW 101 "$name drives [llength $pins] clock pins over the limit from inside their box; left as it is"
            continue
        }
        $inst setLocation $new_x $new_y
        lappend moved $name
        utl::info FLW 102 [format "%s moved %.1f um to the box of its sinks, at (%.1f, %.1f) um" \
            $name $distance [expr {double($new_x) / $units}] [expr {double($new_y) / $units}]]
    }
    return $moved
}

# --------------------------------------------------------------- port window

# Sign-off holds the registers on port paths within 5% of the period (30
# ps at least) of the mean clock arrival of all the clock's registers, at
# every corner. The top's delay buffers balance its taps at SS, but a
# branch whose trunk runs on long wires keeps its wire delay at FF while
# its cells get faster: on the eighth pass the result registers (136) and
# the reset synchronizer's first stage read 56 to 60 ps after the mean at
# FF and within 25 ps of it at SS (run signoff-top-6, port_skew/func/FF).
# The mend takes delay buffers out of the chain above such a branch's tap,
# one at a time, while a port register under it stays later than the mean
# less the target at every corner.
set port_window_margin 10

# Clock arrival at a pin, the mean of early and late, in ps: {corner value}
proc pin_clock_arrival {pin clock} {
    set values {}
    dict for {key times} [clock_pin_arrivals $pin] {
        lassign $key name corner
        if {$name eq $clock} {
            dict set values $corner [expr {([dict get $times min] + [dict get $times max]) / 2 * 1e12}]
        }
    }
    return $values
}

# Instances of the registers on port paths of a clock: endpoints of paths
# from its input ports, and startpoints of paths to its output ports.
proc port_registers {clock} {
    set found {}
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach {option ports side} [list -from $inputs endpoint -to $outputs startpoint] {
        foreach path_end [find_timing_paths $option $ports -path_delay max -corner SS \
                              -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path_end $side]
            set path_clock [get_property $path_end ${side}_clock]
            if {$path_clock eq "" || $path_clock eq "NULL" || [get_name $path_clock] ne $clock} {
                continue
            }
            # Ports and other cells drop out against the clock's registers.
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                dict set found [get_full_name $cell] 1
            }
        }
    }
    return [dict keys $found]
}

# Driving instance terminal of a net, or NULL
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The chain of delay buffers above a register's clock pin (a database
# terminal), nearest the root first, and the cell below it: {tap {pad ...}},
# or {} without one.
proc pad_chain {clock_iterm} {
    global clock_pad_buffer
    set iterm $clock_iterm
    set below [[$iterm getInst] getName]
    set chain {}
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $clock_pad_buffer && [regexp {_pad_[0-9]+$} [$inst getName]]} {
            set chain [linsert $chain 0 [$inst getName]]
        } elseif {[llength $chain]} {
            break
        } else {
            set below [$inst getName]
        }
        if {[regexp {^(BUF|INV)} $master]} {
            set iterm [$inst findITerm A]
        } elseif {[regexp {^ICG} $master]} {
            set iterm [$inst findITerm CLK]
        } else {
            break
        }
    }
    if {![llength $chain]} {
        return {}
    }
    return [list $below $chain]
}

# Takes one delay buffer out of its chain: its loads go to its input net.
proc remove_pad {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Port registers of a clock later than the window's target at some corner,
# by the cell below their chain of delay buffers: tap -> {chain {pad ...}
# registers {name ...}}; with the corners' means, every register's
# arrivals and the target, in ps.
proc port_window_misses {clock} {
    global eco_corners port_window_margin
    set period [expr {[[get_clocks $clock] period] * 1e12}]
    set bound [expr {max(0.05 * $period, 30.0)}]
    set target [expr {$bound - $port_window_margin}]
    set sums {}
    set count 0
    set arrivals {}
    set taps {}
    set clock_iterms {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match ICG* $cell] || [[[ord::get_db] findMaster $cell] isBlock]} {
            continue
        }
        set values [pin_clock_arrival $pin $clock]
        if {![dict size $values]} {
            continue
        }
        dict set arrivals [get_full_name [$pin instance]] $values
        dict set clock_iterms [get_full_name [$pin instance]] [sta::sta_to_db_pin $pin]
        incr count
        dict for {corner value} $values {
            if {![dict exists $sums $corner]} {
                dict set sums $corner 0.0
            }
            dict set sums $corner [expr {[dict get $sums $corner] + $value}]
        }
    }
    set means {}
    dict for {corner sum} $sums {
        dict set means $corner [expr {$sum / $count}]
    }
    set misses {}
    set worst 0
    foreach name [port_registers $clock] {
        if {![dict exists $arrivals $name]} {
            continue
        }
        set late 0
        dict for {corner value} [dict get $arrivals $name] {
            set deviation [expr {$value - [dict get $means $corner]}]
            set worst [expr {max($worst, abs($deviation))}]
            if {$deviation > $target} {
                set late 1
            }
        }
        set found [pad_chain [dict get $clock_iterms $name]]
        if {![llength $found]} {
            if {$late} {
                utl::warn FLW 107 "$name is later than the port window's target and has no delay buffer above it"
            }
            continue
        }
        lassign $found tap chain
        set names {}
        if {[dict exists $taps $tap registers]} {
            set names [dict get $taps $tap registers]
        }
        dict set taps $tap chain $chain
        dict set taps $tap registers [linsert $names end $name]
        if {$late} {
            dict set taps $tap late 1
        }
    }
    set misses {}
    dict for {tap entry} $taps {
        if {[dict exists $entry late]} {
            dict set misses $tap $entry
        }
    }
    utl::info FLW 108 [format "%s: port registers within %.1f ps of the mean at worst (target %.1f ps); %d taps later" \
        $clock $worst $target [dict size $misses]]
    return [list $misses $means $arrivals $target]
}

# Takes delay buffers out of the chains above taps whose port registers
# are late, one buffer a tap and pass, as long as every port register under
# the tap stays within the target before the mean at every corner, with
# the buffer's delay read at each. Returns the number taken out.
proc mend_port_window {} {
    global eco_corners
    set removed 0
    foreach clock [lmap c [all_clocks] {get_name $c}] {
        for {set pass 1} {$pass <= 8} {incr pass} {
            sta::worst_slack_cmd max
            lassign [port_window_misses $clock] misses means arrivals target
            if {![dict size $misses]} {
                break
            }
            set changed 0
            dict for {tap entry} $misses {
                set chain [dict get $entry chain]
                set pad [lindex $chain end]
                set delay {}
                set output [get_pins $pad/Y]
                set input [get_pins $pad/A]
                set out_times [pin_clock_arrival $output $clock]
                set in_times [pin_clock_arrival $input $clock]
                set fits 1
                foreach corner [dict keys $means] {
                    set step [expr {[dict get $out_times $corner] - [dict get $in_times $corner]}]
                    foreach name [dict get $entry registers] {
                        set deviation [expr {[dict get $arrivals $name $corner] - [dict get $means $corner]}]
                        if {$deviation - $step < -$target} {
                            set fits 0
                        }
                    }
                    lappend delay [format "%s %.1f" $corner $step]
                }
                if {!$fits} {
                    utl::warn FLW 109 "$tap: its port registers would come earlier than the window's target without $pad; left as it is"
                    continue
                }
                remove_pad $pad
                incr removed
                set changed 1
                utl::info FLW 110 "$clock: delay buffer $pad ([join $delay {, }] ps) taken out above $tap, [llength [dict get $entry registers]] port registers under it"
            }
            if {!$changed} {
                break
            }
        }
    }
    return $removed
}

# --------------------------------------------------------------- mend

# What the repair's two rounds left on the eighth pass's top (run
# eco-top-9): 6 pins over the slew limit, each the far end of a net of 32
# to 53 fF that a BUFx3 drives from the west strip round or over a lane
# partition, where no cell can stand between its ends; sized up to BUFx16f
# in a trial on the same parasitics, the drivers still left 283 to 417 ps
# at SS, so those wires are resistive. And 2 router markers in the west
# strip, which the top's bounded ECO route had no tear-up round for. The
# third round therefore gives each net that is still over a limit the
# strongest buffer of its driver's flavour, sized up in place or put beside
# a driver that is not a buffer, and routes again the nets that the markers
# name, with two tear-up rounds of its own. A rule of double width and
# spacing on M4 to M7 was given to those nets too (run eco-top-10): the
# router left no marker on them, but sign-off's routing check, which holds
# such nets to the LEF's own spacing, found 235 spacing, end-of-line and
# shape violations, all on those nets, on M4 to M6 (run signoff-top-7),
# and the worst pin read 637.7 ps against 516.4 before. The rule was taken
# out.

# What the third round has to mend, after the second: sets mend_nets,
# mend_markers, mend_marker_nets and mend_late_taps, and returns whether
# anything is left.
proc mend_needs {} {
    global reports clock_pad_buffer mend_nets mend_markers mend_marker_nets mend_late_taps
    set file [open $reports/5_3_eco_drc.rpt]
    set report [read $file]
    close $file
    set mend_markers [regexp -all {violation type} $report]
    set mend_marker_nets {}
    foreach item [lsort -unique [regexp -all -inline {net:\S+} $report]] {
        lappend mend_marker_nets [string range $item 4 end]
    }
    set mend_nets [over_limit_nets]
    # Only a tree with delay buffers of its own (the top's) has a chain to
    # take them from.
    set mend_late_taps 0
    if {[info exists clock_pad_buffer]} {
        foreach clock [lmap c [all_clocks] {get_name $c}] {
            incr mend_late_taps [dict size [lindex [port_window_misses $clock] 0]]
        }
    }
    utl::info FLW 104 "to mend: [dict size $mend_nets] nets over their slew or capacitance limit, $mend_markers router markers on [llength $mend_marker_nets] nets, $mend_late_taps taps with late port registers"
    return [expr {[dict size $mend_nets] || $mend_markers || $mend_late_taps}]
}

# --------------------------------------------------------------- repair

for {set round 1} {$round <= 3} {incr round} {
    set before [pins_by_net]
    set masters [masters_by_inst]

    set moved {}
    remove_fillers
    set_routing_layers -signal $min_signal_layer-$eco_global_top_layer -clock $min_clock_layer-$eco_global_top_layer
    global_route -start_incremental

    if {$round == 1} {
        set moved [gather_clock_buffers $slow_clocks]
        if {$electrical_before} {
            repair_design -slew_margin 5 -cap_margin 5
        }

        # repair_design judges a net on estimated wires and left alone nets that
        # extraction read far over the slew limit: scan flops' QN into 28 fF of
        # detoured wire read 460 ps at SS in the lane (run lane-slvt-2), and scan
        # flops are not resized. Each net that still has a pin over its slew or
        # capacitance limit on the extracted parasitics gets a buffer beside its
        # driver, which then drives only that buffer.
        set eco_slew_buffer BUFx4_ASAP7_75t_L
        set slew_buffered {}
        dict for {name net} [over_limit_nets] {
            set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
            if {$driver eq ""} {
                continue
            }
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
            set units [$block getDbUnitsPerMicron]
            # Without -buffer_name and -net_name, insert_buffer crashed naming the
            # new cell (segmentation fault in makeNewInstName).
            set index [dict size $slew_buffered]
            dict set slew_buffered $name eco_slew_$index
            insert_buffer -buffer_cell $eco_slew_buffer -net $net -buffer_name eco_slew_$index \
                -net_name eco_slew_${index}_net \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            utl::info FLW 78 "$name buffered beside its driver [get_full_name $driver] for slew"
        }

        # Scan enable and test mode are freed for hold repair, as at global route.
        set test_controls [get_ports {scan_en test_mode}]
        unset_case_analysis $test_controls
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
            {*}$hold_repair_options
        set_case_analysis 0 $test_controls
        if {[worst max] < 0} {
            repair_timing -setup -setup_margin $eco_setup_margin
        }

    } elseif {$round == 3} {
        drive_hard $mend_nets eco_mend

        if {$mend_late_taps} {
            set removed [mend_port_window]
            utl::info FLW 111 "$removed delay buffers taken out for the port window"
            # Scan enable and test mode are freed for hold repair, as in the
            # first round. The level's options give the margin.
            if {[worst min] < 0} {
                set test_controls [get_ports {scan_en test_mode}]
                unset_case_analysis $test_controls
                repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
                    {*}$hold_repair_options
                set_case_analysis 0 $test_controls
            }
        }

    } else {
        # A cell that the first round added was timed without parasitics on its
        # nets (EST-0027): on the sixth pass a slew repair buffer that it put into
        # a 400 um detour drove 38 fF at 256 ps once routed, and setup at SS fell
        # to -79.8 ps (run eco-top-5). The second round reads the first round's
        # extraction and only moves and sizes cells, so every net it judges is
        # extracted.
        set moved [straighten_paths $eco_setup_margin]
        set upsized 0
        foreach name [over_limit_drivers] {
            if {[upsize_cell $name]} {
                incr upsized
            }
        }
        utl::info FLW 97 "$upsized drivers of nets over their slew or capacitance limit sized up"
        if {[worst max] < $eco_setup_margin} {
            repair_timing -setup -setup_margin $eco_setup_margin -sequence sizeup,swap
        }
    }

    legalize_changed $masters $moved

    set added 0
    foreach inst [$block getInsts] {
        if {![dict exists $masters [$inst getName]]} {
            incr added
        }
    }
    set touched [tear_up_changed $before]
    utl::info FLW 72 "$added cells added; the wires of $touched nets are routed again"

    global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt -allow_congestion
    set_routing_layers -signal $min_signal_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
    global_connect

    # --------------------------------------------------------------- route

    # The route is retried on pins without an access point, three times in
    # all (route_access.tcl). Markers left after a full route are treated as
    # at the detailed route stage: the wires of every signal and clock net
    # that they name are torn up and routed again, twice at most. A marker
    # left after that stops the stage.
    set handled {}
    set access_retries 0
    set marker_rounds 0
    # A tear-up round is not repeated when the markers name the same nets as
    # before it: the third round's two tear-up rounds left the same 2
    # markers on the same 2 nets as the second round had, at about 16 minutes
    # a route (run eco-top-10).
    set marker_nets_before {}
    if {$round == 3} {
        set marker_nets_before [lsort -unique $mend_marker_nets]
        foreach name $mend_marker_nets {
            if {![tear_up [find_printed findNet $name] "named by a marker of the repair's route"]} {
                utl::warn FLW 105 "$name, named by a marker, has no routed signal net in the database"
            }
        }
    }
    while {1} {
        route_with_access_retries [list -output_drc $reports/5_3_eco_drc.rpt -output_maze $build/5_3_maze.log \
            -droute_end_iter $route_end_iteration -verbose 1] 3 access_retries handled
        set file [open $reports/5_3_eco_drc.rpt]
        set report [read $file]
        close $file
        set markers [regexp -all {violation type} $report]
        set marker_nets {}
        foreach item [regexp -all -inline {net:\S+} $report] {
            lappend marker_nets [string range $item 4 end]
        }
        set marker_nets [lsort -unique $marker_nets]
        if {!$markers || [incr marker_rounds] > $route_marker_rounds} {
            break
        }
        if {$marker_nets eq $marker_nets_before} {
            utl::info FLW 113 "$markers markers on the same [llength $marker_nets] nets as before the last tear-up; not torn up again"
            break
        }
        set marker_nets_before $marker_nets
        set torn 0
        foreach item [lsort -unique [regexp -all -inline {net:\S+} $report]] {
            incr torn [tear_up [find_printed findNet [string range $item 4 end]] "marker round $marker_rounds"]
        }
        utl::info FLW 76 "marker round $marker_rounds: $markers markers, the wires of $torn nets are routed again"
        if {!$torn} {
            break
        }
    }
    if {$markers && $route_markers_allowed} {
        utl::warn FLW 77 "the ECO's detailed route leaves $markers markers, carried on as the level allows (reports/5_3_eco_drc.rpt)"
    } elseif {$markers} {
        write_db $build/5_3_eco_failed.odb
        error "the ECO's detailed route leaves $markers markers"
    }

    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    # --------------------------------------------------------------- result

    report_design_area
    write_stage $build 5_3_eco
    extract_to 5_3_eco_after
    read_extracted 5_3_eco_after
    clock_report
    timing_summary $eco_corners
    utl::info FLW 73 [format "after the ECO: worst hold %.1f ps, worst setup %.1f ps, %d slew or capacitance violations" \
        [worst min] [worst max] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
    set clock_pins_after 0
    dict for {driver pins} [slow_clock_drivers] {
        incr clock_pins_after [llength $pins]
    }
    utl::info FLW 100 "after the ECO: $clock_pins_after register clock pins over $clock_slew_limit ps at $clock_slew_corner"

    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$round == 3 || ($round == 1 && [worst max] >= $eco_setup_margin && !$electrical)} {
        break
    }
    if {$round == 2} {
        if {![mend_needs]} {
            break
        }
        set route_marker_rounds [expr {max($route_marker_rounds, 2)}]
        utl::info FLW 103 "third round, the mend"
        continue
    }
    utl::info FLW 79 [format "second round, moves and sizing only: worst setup %.1f ps, %d slew or capacitance violations" [worst max] $electrical]
}
