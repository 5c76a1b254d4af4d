# ==========================================================================
# mend.tcl -- last mend of the top's routed database, after its ECO
# ==========================================================================

# The ECO ends with a route whose markers it carries on, and with what its
# third round could not mend. This stage reads the ECO's database and the
# extraction of it (5_3_eco_after.spef, written in a session of its own,
# since extraction drops the router's patches) and mends, in one round:
#
#   1. pins over their slew or capacitance limit at any corner: the driver
#      becomes the strongest buffer, or gets one beside it (drive_hard);
#   2. partition input pins over the partition input slew budget at SS:
#      the driving cell is sized up, one step at a time, while the pin
#      stays over the budget and no path through the cell falls below the
#      hold margin;
#   3. the router's non-default rules are taken off every net, and the
#      nets that a marker of the ECO's route names alone (a net against
#      itself) are torn up;
#
# then legalizes the changed cells with every other cell locked, tears up
# the nets whose pins changed or moved, routes, fills, and writes
# 5_4_mend.odb. With nothing to mend the database passes unchanged. A
# session of its own (MEND_STEP=report) then extracts the written database
# and reports its timing and the partition input pins still over the
# budget (reports/5_4_mend_partition_slew.rpt).
#
# A second round (MEND_ROUND=2, stage 5_5_mend2) reads the first round's
# database and extraction and mends what the first round's route left:
# pins over their limit (a net driven by the strongest buffer already gets
# a repeater half way to its load) and partition pins over 250 ps, which
# get repeaters; it neither sizes drivers nor touches the router's rules.
# On the tenth pass the first round's route took one net that it tore up,
# already driven by a BUFx16f, to 353.1 ps at the far end, and one update
# bus net whose driver it had sized to 363.8 ps at the lanes' pins (run
# mend-top-1). The second round also holds the top's paths into partition
# input pins to a setup margin of their own (2c): their capture clock pins
# get more setup uncertainty, and the paths that then miss setup have
# their cells sized up.
#
# Later rounds (MEND_ROUND=3 and on) do what the second does, on the second
# round's stage, which each rewrites. The stage's recipe runs one while the
# report of the round before counts anything for another round (FLW-0132),
# up to the fourth round, and stops at a round that finds nothing it can
# mend (FLW-0122). The detailed route does not repeat exactly from one
# machine to another (on a clean build the top's route before the ECO
# ended after 8 iterations, where the route of the signed-off build ended
# after 6), so what two rounds leave differs from build to build.

# Why 2: a partition's timing views give its input pins scalar setup and
# hold values and no transition limit, so the top neither sees a slow edge
# into a partition pin in its timing nor bounds it. On the ninth pass, 89
# partition input pins read over 150 ps at SS and 19 over the kit's 320 ps
# limit (up to 519.8 ps on an update bus net to lanes 2 and 3), and flat
# timing missed setup by 16.9 ps behind an INVx1 at 226.5 ps into lane 3,
# where the top read +53.4 ps (runs eco-top-12 and flat-7).
#
# Why 2c: a partition's timing view gives an input pin one setup value,
# which write_timing_model takes with an ideal edge at the pin and credits
# with the late arrival of the partition's own clock at the register. On
# the tenth pass flat timing read the two worst paths into lane inputs
# 38.2 and 41.5 ps worse than the top did (run flat-8: -11.2 and -2.1 ps
# against +27.0 and +39.4 ps at the top). In the lane alone, the path from
# req_key[193] to its register reads 18 ps more than the view's setup value
# with an ideal edge, and 21.6 ps more again with the 64 ps edge that the
# top gives the pin. 50 ps covers both paths with about 10 ps to spare.

# Why 3: sign-off holds nets with a non-default rule to the LEF's own
# spacing, while the router holds them to the rule. After its stops on pins
# without an access point the ECO's route held at 1,176 markers, 926 of
# them a clock net's double spacing to a rail or a neighbour, that 16 more
# iterations did not lower (runs eco-top-12 and eco-top-13); sign-off found
# one error among the 1,178 left, a V4 cut of a clock tap net 24 nm from
# another cut of the same net (run signoff-top-8). The clock wires keep
# where they were routed; only the nets routed again are routed at the
# LEF's spacing.

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
source $flow_dir/route_access.tcl
source $flow_dir/eco_procs.tcl
source $flow_dir/../scripts/clock_report.tcl
set_thread_count $::env(THREADS)

set reports $build/reports
file mkdir $reports

# Partition input slew budget at SS, in ps: half the kit's 320 ps limit,
# since a partition's own sign-off timed its inputs from a BUFx4 driver.
if {![info exists partition_input_slew]} {
    set partition_input_slew 150
}
set partition_slew_corner SS
# Hold margin that a sized-up driver must leave on every path through it,
# in ps, the most steps a driver is sized up, and the share of its slew
# that a step must leave at most. A long wire's own resistance sets the
# slew at its far end: on the ninth pass, sizing the driver of an update
# bus net from BUFx6f to BUFx16f took its far pin from 516.6 to 470.7 ps.
set mend_hold_margin 5
set mend_size_steps 4
set mend_size_gain 0.95
# A partition pin still over 250 ps after the sizing, within 70 ps of the
# kit's slew limit, gets a repeater on its net (2b).
set mend_repeat_slew 250
# More setup uncertainty on the partitions' clock pins in the second round,
# in ps (2c)
if {![info exists partition_setup_extra]} {
    set partition_setup_extra 50
}
set eco_corners {SS TT FF}
if {[info exists level_route_end_iteration]} {
    set route_end_iteration $level_route_end_iteration
}

read_corner_views $eco_corners $hard_blocks
set report_step [expr {[info exists ::env(MEND_STEP)] && $::env(MEND_STEP) eq "report"}]
set mend_round 1
if {[info exists ::env(MEND_ROUND)]} {
    set mend_round $::env(MEND_ROUND)
}
# Each round's database and parasitics in, its stage out, the prefix of
# the cells it adds and the name of its reports. A round after the second
# reads and writes the second round's stage.
set rounds {
    1 {5_3_eco 5_3_eco_after 5_4_mend mend 5_4_mend}
    2 {5_4_mend 5_4_mend 5_5_mend2 mend2 5_5_mend2}
}
if {$mend_round > 2} {
    dict set rounds $mend_round [list 5_5_mend2 5_5_mend2 5_5_mend2 mend$mend_round 5_5_mend2_round$mend_round]
}
lassign [dict get $rounds $mend_round] in_db in_spef out prefix tag
if {$report_step} {
    read_db $build/$out.odb
} else {
    read_db $build/$in_db.odb
}
eco_session_setup
set block [ord::get_db_block]

if {$report_step} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/$out.spef
    set spef $build/$out.spef
} else {
    set spef $build/$in_spef.spef
}
foreach corner $eco_corners {
    read_spef -corner $corner $spef
}
# The SDC comes after the parasitics, as in the ECO.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
timing_summary $eco_corners

# --------------------------------------------------------------- findings

# Slew at a pin at a corner, the worse edge, in ps
proc pin_slew {pin corner} {
    utl::redirectStringBegin
    report_slews -corner $corner $pin
    set slews [utl::redirectStringEnd]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $slews -> rise fall]} {
        error "no slew read at [get_full_name $pin]: $slews"
    }
    return [expr {max($rise, $fall)}]
}

# Data input pins of the hardened blocks over the budget: {pin slew}
proc partition_pins_over {} {
    global partition_input_slew partition_slew_corner hard_blocks
    set over {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
                continue
            }
            set slew [pin_slew $pin $partition_slew_corner]
            if {$slew > $partition_input_slew} {
                lappend over [list [get_full_name $pin] $slew]
            }
        }
    }
    return $over
}

# Worst hold slack of the paths through a pin, in ps, or 1e9 untimed
proc pin_hold_slack {pin} {
    set slack 1e9
    foreach path [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return $slack
}

# Gives the partitions' core clock pins the clock's setup uncertainty and
# partition_setup_extra more (a pin's uncertainty replaces its clock's), so
# that a path into a partition input pin misses setup unless it meets the
# margin; returns the pins.
proc hold_partition_setup_margin {} {
    global partition_setup_extra hard_blocks
    set file [open $::env(SDC_FUNC)]
    set text [read $file]
    close $file
    if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks core_clk\]} $text -> base]} {
        error "$::env(SDC_FUNC) gives core_clk no setup uncertainty"
    }
    set clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $hard_blocks} {
            lappend clock_pins {*}[get_pins [$inst getName]/core_clk]
        }
    }
    if {![llength $clock_pins]} {
        error "no partition core_clk pin found"
    }
    set_clock_uncertainty -setup [expr {$base + $partition_setup_extra}] $clock_pins
    return $clock_pins
}

# Data input pins of the hardened blocks that miss setup under the margin:
# {pin slack}
proc partition_pins_short {} {
    global hard_blocks
    set short {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $hard_blocks} {
            continue
        }
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack eq "INF"} {
                continue
            }
            if {$slack < 0} {
                lappend short [list [get_full_name $pin] $slack]
            }
        }
    }
    return $short
}

# Sets the margin and reports the pins that miss it (second round only)
proc report_partition_setup_margin {} {
    global partition_setup_extra
    set clock_pins [hold_partition_setup_margin]
    set short [partition_pins_short]
    utl::info FLW 133 [format "%d partition clock pins get %.1f ps more setup uncertainty; %d partition input pins miss setup under it" \
        [llength $clock_pins] $partition_setup_extra [llength $short]]
    foreach item $short {
        utl::info FLW 134 [format "%s at %.1f ps under the margin" {*}$item]
    }
    return $short
}

if {$report_step} {
    set file [open $reports/${tag}_partition_slew.rpt w]
    puts $file "# Partition input pins over $partition_input_slew ps at $partition_slew_corner on the mended, extracted top"
    set over [partition_pins_over]
    foreach item $over {
        puts $file [format "%s %.1f" {*}$item]
    }
    close $file
    report_check_types -max_slew -max_capacitance -violators
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    set repeat 0
    foreach item $over {
        if {[lindex $item 1] > $mend_repeat_slew} {
            incr repeat
        }
    }
    utl::info FLW 129 [format "after the mend: worst hold %.1f ps, worst setup %.1f ps, %d slew or capacitance violations, %d partition input pins over %s ps" \
        [worst min] [worst max] $electrical [llength $over] $partition_input_slew]
    set short {}
    if {$mend_round >= 2} {
        set short [report_partition_setup_margin]
    }
    utl::info FLW 132 "for another round: [expr {$electrical + $repeat + [llength $short]}] (pins over their limit, partition pins over $mend_repeat_slew ps and, after the first round, partition pins that miss the setup margin)"
    exit
}

# From here on the second and later rounds time setup with the margin.
set short_partition_pins {}
if {$mend_round >= 2} {
    set short_partition_pins [report_partition_setup_margin]
}

set electrical_nets [over_limit_nets]
set slow_partition_pins [partition_pins_over]
set ndr_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend ndr_nets $net
    }
}
set self_marker_nets {}
set marker_report $reports/5_3_eco_drc.rpt
if {$mend_round == 1 && [file exists $marker_report]} {
    set file [open $marker_report]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*srcs: net:(\S+)\s*$} $line -> name]} {
            lappend self_marker_nets $name
        }
    }
    close $file
    set self_marker_nets [lsort -unique $self_marker_nets]
}
utl::info FLW 120 "round $mend_round, to mend: [dict size $electrical_nets] nets over their slew or capacitance limit,\
    [llength $slow_partition_pins] partition input pins over $partition_input_slew ps at $partition_slew_corner,\
    [llength $ndr_nets] nets with a non-default rule, [llength $self_marker_nets] nets named alone by a marker"
foreach item $slow_partition_pins {
    utl::info FLW 121 [format "%s at %.1f ps" {*}$item]
}

if {![dict size $electrical_nets] && ![llength $slow_partition_pins] && ![llength $ndr_nets]
    && ![llength $self_marker_nets] && ![llength $short_partition_pins]} {
    utl::info FLW 122 "nothing to mend; the database passes unchanged"
    write_stage $build $out
    exit
}

# --------------------------------------------------------------- mend

set before [pins_by_net]
set masters [masters_by_inst]

remove_fillers
set_routing_layers -signal $min_signal_layer-$eco_global_top_layer -clock $min_clock_layer-$eco_global_top_layer
global_route -start_incremental

# 1: electrical. A net whose driver is the strongest buffer already gets a
# repeater half way between its driver and its loads (repeat_net).
set strong_driven {}
set weak_driven {}
dict for {name net} $electrical_nets {
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {$driver ne "" && [string match BUFx16f_* [get_property [get_cells -of_objects $driver] ref_name]]} {
        dict set strong_driven $name $net
    } else {
        dict set weak_driven $name $net
    }
}
drive_hard $weak_driven ${prefix}_drive

# 2: partition inputs. Each pin's driver is sized up while the pin is over
# the budget; a step that leaves a path through the cell under the hold
# margin is taken back, and ends that driver's steps.
set sized 0
foreach item [expr {$mend_round == 1 ? $slow_partition_pins : {}}] {
    set pin [lindex $item 0]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] 0]
    if {$driver eq ""} {
        utl::warn FLW 123 "$pin has no driving cell pin; left as it is"
        continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    for {set step 0} {$step < $mend_size_steps} {incr step} {
        set slew [pin_slew [get_pins $pin] $partition_slew_corner]
        if {$slew <= $partition_input_slew} {
            break
        }
        set master [get_property [get_cells $cell] ref_name]
        if {![upsize_cell $cell]} {
            break
        }
        set hold [pin_hold_slack [get_full_name $driver]]
        set new_slew [pin_slew [get_pins $pin] $partition_slew_corner]
        if {$hold < $mend_hold_margin || $new_slew > $mend_size_gain * $slew} {
            replace_cell [get_cells $cell] $master
            utl::info FLW 124 [format "%s back to %s: hold through it %.1f ps, %s at %.1f ps" \
                $cell $master $hold $pin $new_slew]
            break
        }
        incr sized
    }
    utl::info FLW 125 [format "%s: %.1f ps at %s after sizing %s" $pin \
        [pin_slew [get_pins $pin] $partition_slew_corner] $partition_slew_corner $cell]
}
utl::info FLW 126 "$sized sizing steps on drivers of partition input pins"

# 2b: a net whose partition pins stay over 250 ps after the sizing gets a
# repeater at the middle of its loads, moved 1 um off any
# hardened block that the point lies on. On the ninth pass these were the
# update bus nets to lanes 2 and 3, whose pins face the die's south edge:
# the driver in the row channel, about 150 um of wire down the column
# channel, and a branch to each lane along the south strip.
set repeat_buffer BUFx16f_ASAP7_75t_L
set units [$block getDbUnitsPerMicron]
set block_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
        lappend block_boxes [$inst getBBox]
    }
}

# Puts a repeater before every load of a net: at the middle of the loads
# where there are several, else half way from the driver to the load,
# moved 1 um off any hardened block that the point lies on
proc repeat_net {net name} {
    global repeat_buffer units block_boxes prefix
    set x 0.0
    set y 0.0
    set loads [get_pins -of_objects $net -filter "direction==input"]
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
    if {[llength $loads] == 1 && $driver ne ""} {
        lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
    }
    set margin $units
    foreach box $block_boxes {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
            continue
        }
        set moves [list \
            [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
            [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
            [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
            [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    insert_buffer -buffer_cell $repeat_buffer -net $net -buffer_name ${prefix}_repeat_$name \
        -net_name ${prefix}_repeat_${name}_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
    return [format "(%.1f, %.1f) um before its %d loads" [expr {$x / $units}] [expr {$y / $units}] [llength $loads]]
}

set repeated {}
dict for {name net} $strong_driven {
    set index [llength $repeated]
    lappend repeated $name
    utl::info FLW 130 "$name, over its limit from the strongest buffer, gets repeater ${prefix}_repeat_$index at [repeat_net $net $index]"
}
foreach item [partition_pins_over] {
    lassign $item pin slew
    if {$slew <= $mend_repeat_slew} {
        continue
    }
    set net [get_nets -of_objects [get_pins $pin]]
    set name [get_full_name $net]
    if {$name in $repeated} {
        continue
    }
    set index [llength $repeated]
    lappend repeated $name
    utl::info FLW 130 [format "%s (%s at %.1f ps) gets repeater %s_repeat_%d at %s" \
        $name $pin $slew $prefix $index [repeat_net $net $index]]
}
utl::info FLW 131 "[llength $repeated] nets get a repeater"

# 2c: paths into partition input pins that miss setup under the margin
# have their cells sized up or their pins swapped; no cell is added or
# taken out, so the top's detour buffers stay. A hold miss that the sizing
# brings stops the stage.
if {[llength $short_partition_pins]} {
    set hold_before [worst min]
    repair_timing -setup -setup_margin 0 -sequence sizeup,swap
    set hold_after [worst min]
    set left [partition_pins_short]
    utl::info FLW 135 [format "after sizing for the margin: %d partition input pins miss it, worst hold %.1f ps (%.1f ps before)" \
        [llength $left] $hold_after $hold_before]
    if {$hold_after < min($hold_before, $mend_hold_margin)} {
        error [format "sizing for the partition setup margin takes hold to %.1f ps" $hold_after]
    }
}
timing_summary $eco_corners

# 3: the router's rules
foreach net $ndr_nets {
    $net setNonDefaultRule NULL
}

# Only new and resized cells move in legalization.
legalize_changed $masters {}
set touched [tear_up_changed $before]
foreach name $self_marker_nets {
    tear_up [find_printed findNet $name] "named alone by a marker of the ECO's route"
}
utl::info FLW 127 "the wires of $touched nets whose pins changed are routed again"

global_route -end_incremental -congestion_report_file $reports/${tag}_congestion.rpt -allow_congestion
set_routing_layers -signal $min_signal_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
global_connect

# --------------------------------------------------------------- route

set handled {}
set access_retries 0
route_with_access_retries [list -output_drc $reports/${tag}_drc.rpt -output_maze $build/${tag}_maze.log \
    -droute_end_iter $route_end_iteration -verbose 1] 3 access_retries handled
set file [open $reports/${tag}_drc.rpt]
set markers [regexp -all {violation type} [read $file]]
close $file
if {$markers && $route_markers_allowed} {
    utl::warn FLW 77 "the mend's detailed route leaves $markers markers, carried on as the level allows (reports/${tag}_drc.rpt)"
} elseif {$markers} {
    write_db $build/${tag}_failed.odb
    error "the mend's detailed route leaves $markers markers"
}

filler_placement $fill_cells
check_placement -verbose
global_connect

report_design_area
write_stage $build $out
utl::info FLW 128 "mend written with $markers router markers"
