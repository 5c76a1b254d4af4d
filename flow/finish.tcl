# ==========================================================================
# finish.tcl -- final database, netlist, parasitics, GDS and reports
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
source $flow_dir/../scripts/clock_report.tcl
set_thread_count $::env(THREADS)

set final   $build/final
set reports $build/reports
file mkdir $final $reports

read_corner_views $final_corners $hard_blocks
# The ECO's database, or the mend's at a level that has one
set source 5_3_eco
if {[info exists ::env(FINAL_SOURCE)]} {
    set source $::env(FINAL_SOURCE)
}
read_db $build/$source.odb

# --------------------------------------------------------------- database, DEF, netlist

# These are written before extraction, which drops the router's patches.
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells $fill_cells $final/$level.v

# --------------------------------------------------------------- GDS

set lefs [concat [list $tech_lef] $cell_lefs [ram_lef_files]]
foreach block $hard_blocks {
    lappend lefs [block_view $block lef]
}
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block $hard_blocks {
    lappend cell_gds $::env(BUILD_ROOT)/$block/final/$block.gds
}
exec $::env(PYTHON_EXE) $flow_dir/stream_gds.py $platform_dir/KLayout/asap7.lyt \
    $final/$level.def $final/$level.gds [join $lefs ,] [join $cell_gds ,] >@ stdout

# --------------------------------------------------------------- parasitics

# One extraction serves every corner, since the kit has one set of rules.
# It is read once a corner, because a single read leaves the fast corner's
# hold a few picoseconds off.
# The constraints come before the parasitics: a load that the SDC sets
# after a SPEF is read is timed wrongly until the SPEF is read again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final/$level.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
foreach corner $final_corners {
    read_spef -corner $corner $final/$level.spef
}

# --------------------------------------------------------------- timing

set figures [clock_report]
timing_summary $final_corners
foreach corner $final_corners {
    report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/final.setup.$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/final.hold.$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final.electrical.rpt

# --------------------------------------------------------------- summary

# Utilization counts cells, taps and macros over the core, without fill.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set cells 0
set used_area 0.0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} {
        continue
    }
    set used_area [expr {$used_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/final.summary w]
puts $summary "stage            final"
foreach corner $final_corners {
    foreach side {max min} {
        set slack [worst_path_slack $side $corner]
        if {$slack eq "none"} {
            error "no $side path timed at $corner"
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        puts $summary [format "%-16s %.1f" ${check}_${corner}_wns_ps $slack]
    }
}
puts $summary [format "setup_tns_ps     %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ps      %.1f" [sta::total_negative_slack -min]]
puts $summary "clock, corner    least early, mean, greatest late arrival, skew (ps)"
foreach figure $figures {
    lassign $figure clock corner least mean most skew
    puts $summary [format "%-16s %.1f %.1f %.1f %.1f" ${clock}_$corner $least $mean $most $skew]
}
puts $summary "cells            $cells"
puts $summary "flavours         $flavours"
puts $summary [format "used_area_um2    %.1f" $used_area]
puts $summary [format "core_area_um2    %.1f" $core_area]
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * $used_area / $core_area}]]
close $summary

# --------------------------------------------------------------- picture

exec $::env(PYTHON_EXE) $flow_dir/layout_image.py $reports/final.png $final/$level.def {*}$lefs
