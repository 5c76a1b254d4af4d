# ==========================================================================
# route.tcl -- global route with repair, then detailed route and fill
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set step      $::env(ROUTE_STEP)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
# A level may give hold repair options of its own, such as a higher
# buffer limit.
if {![info exists hold_repair_options]} {
    set hold_repair_options {}
}
# A level may leave hold to the clock tree stage and the ECO.
if {![info exists route_hold_repair]} {
    set route_hold_repair 1
}
# A level may bound its detailed route (level_route_end_iteration), give
# it fewer tear-up rounds (route_marker_rounds) and carry the markers that
# are left into its database (route_markers_allowed), listed in the
# stage's report, rather than stop the flow. Sign-off then judges them.
if {![info exists route_marker_rounds]} {
    set route_marker_rounds 2
}
if {![info exists route_markers_allowed]} {
    set route_markers_allowed 0
}
if {[info exists level_route_end_iteration]} {
    set route_end_iteration $level_route_end_iteration
}
source $flow_dir/../scripts/clock_report.tcl
set_thread_count $::env(THREADS)

set reports $build/reports
file mkdir $reports

read_corner_views {SS FF} $hard_blocks
if {$step eq "global"} {
    read_db $build/4_cts.odb
} else {
    read_db $build/5_1_grt.odb
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set_routing_layers -signal $min_signal_layer-$route_top_layer -clock $min_clock_layer-$route_top_layer
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Total overflow in a congestion report of the global router. The router
# writes a report only when overflow is left, so a missing one is said so
# in words rather than as a figure.
proc route_overflow {report} {
    if {![file exists $report]} {
        return "not reported (no congestion report written)"
    }
    set file [open $report]
    set text [read $file]
    close $file
    set total 0
    foreach {match value} [regexp -all -inline {overflow:(\d+)} $text] {
        incr total $value
    }
    return $total
}

if {$step eq "global"} {

    # ----------------------------------------------------------- global route

    # A level may prepare its nets for the router first (the top buffers
    # the detours round its partitions).
    if {[llength [info procs route_before_global]]} {
        route_before_global
    }
    # Global routing is the detailed route's guide, and the detailed route
    # is the judge: it stops the flow on any marker it leaves. The top's
    # global route did not converge in 100 extra iterations, an hour of
    # them, while a few hundred units of overflow stayed in gcells of the
    # west strip that its dense request registers and hold buffers fill
    # (runs grt-top-5, grt-top-6). Global routing therefore stops after 30
    # extra iterations with what overflow is left, and the stage reports
    # that overflow (FLW-0061). The partitions converge within 3.
    file delete -force $reports/5_1_congestion.rpt $reports/5_1_congestion_repaired.rpt
    global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose \
        -allow_congestion
    utl::info FLW 61 "global route overflow [route_overflow $reports/5_1_congestion.rpt]"
    estimate_parasitics -global_routing
    clock_report
    report_worst_slack -max
    report_worst_slack -min

    # ----------------------------------------------------------- repair

    # The repair routes each net that it changes again, with the pass's
    # congestion iterations. Over overflow that stays, every hold buffer
    # then took all of them, and the top's hold repair ran for over 40
    # minutes (run grt-top-14). The repair's routes serve its parasitics
    # only: the incremental route after it sets its own iterations.
    grt::set_congestion_iterations 0
    repair_design
    repair_timing -setup -setup_margin $repair_setup_margin

    # Scan enable and test mode are freed for hold repair, so that the
    # chain paths of shift mode are repaired with the functional ones.
    set test_controls [get_ports {scan_en test_mode}]
    unset_case_analysis $test_controls
    if {$route_hold_repair} {
        repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
    }

    # Hold buffers lengthen the nets that they split, and extraction reads
    # slews a few percent over the global route's estimate: slew and
    # capacitance are repaired again, with margin, after the hold repair
    # (three pins of the maintenance partition were 0.3 to 2.8% over the
    # slew limit at sign-off without it, run signoff-maint-1). A buffered
    # net then reaches its far pins sooner, which takes back hold (the
    # maintenance partition went from +19.7 to -6.7 ps at FF), so hold is
    # repaired once more.
    repair_design -slew_margin 10 -cap_margin 10
    if {$route_hold_repair} {
        repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
    }
    set_case_analysis 0 $test_controls
    if {[llength [info procs route_after_repair]]} {
        route_after_repair
    }

    # The router takes -allow_congestion per call: without it here, the
    # overflow left by the first pass stops the stage (GRT-0116, run
    # grt-top-13).
    global_route -start_incremental
    detailed_placement -max_displacement $dpl_max_displacement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt \
        -allow_congestion
    utl::info FLW 61 "global route overflow after repair [route_overflow $reports/5_1_congestion_repaired.rpt]"
    check_placement -verbose
    global_connect

    # ----------------------------------------------------------- report

    estimate_parasitics -global_routing
    clock_report
    timing_summary {SS FF}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_design_area
    write_stage $build 5_1_grt

} else {

    # ----------------------------------------------------------- detailed route

    set route_args [list -output_drc $reports/5_2_route_drc.rpt -output_maze $build/5_2_maze.log \
        -droute_end_iter $route_end_iteration -verbose 1]
    detailed_route {*}$route_args

    # Each net that the router's report names has its wires torn up and
    # routed again, twice at most (a level may set fewer rounds), which
    # takes a full pass over the design each time. A marker left after
    # that stops the flow, so no final database carries one, unless the
    # level carries its markers on (route_markers_allowed): they are then
    # counted in FLW-0062 and stay listed in the stage's report.
    set block [ord::get_db_block]
    set rounds {}
    for {set round 1} {$round <= $route_marker_rounds} {incr round} {
        lappend rounds $round
    }
    foreach round [concat $rounds last] {
        set file [open $reports/5_2_route_drc.rpt]
        set markers [read $file]
        close $file
        set names [lsort -unique [regexp -all -inline {net:\S+} $markers]]
        if {![regexp {violation type} $markers]} {
            break
        }
        if {$round eq "last"} {
            set count [regexp -all {violation type} $markers]
            if {$route_markers_allowed} {
                utl::warn FLW 62 "detailed route leaves $count markers, carried on as the level allows (reports/5_2_route_drc.rpt)"
                break
            }
            write_db $build/5_2_route_failed.odb
            error "detailed route leaves $count markers"
        }
        foreach item $names {
            set net [$block findNet [string range $item 4 end]]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::info FLW 60 "round $round: the wires of [llength $names] nets are routed again"
        detailed_route {*}$route_args
    }

    # The kit has no antenna rules, so this reports nothing on ASAP7; it
    # stays so that a rule in the technology LEF would be seen.
    check_antennas -report_file $reports/5_2_antennas.rpt
    write_stage $build 5_2_route

    # ----------------------------------------------------------- fill

    # Plain fillers only. Decap cells put in after routing can break
    # spacing to the wires.
    filler_placement $fill_cells
    check_placement -verbose
    global_connect

    report_design_area
    write_stage $build 5_route
}
