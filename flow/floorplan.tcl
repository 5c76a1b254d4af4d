# ==========================================================================
# floorplan.tcl -- outline, macros, pins, taps and scan flops
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

read_views SS $hard_blocks
read_verilog $build/1_synth.v
link_design $level
read_constraints $::env(SDC_FUNC)

# --------------------------------------------------------------- area

# Cell area after the scan swap, from the LEF sizes that the placer sees
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} {
        set scan_master [[ord::get_db] findMaster [dict get $scan_masters $base]_ASAP7_75t_$vt]
        set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area $master]}]
    }
}
utl::info FLW 1 [format "cell area with scan %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# --------------------------------------------------------------- outline, macros, pins

source $flow_dir/$level.floorplan.tcl

# --------------------------------------------------------------- taps

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

# --------------------------------------------------------------- scan flops

source $flow_dir/scan_swap.tcl

report_design_area
write_stage $build 2_floorplan
