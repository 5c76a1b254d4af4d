# ==========================================================================
# abstract.tcl -- LEF and Liberty view of a placed partition
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set corner    $::env(CORNER)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

read_views $corner $hard_blocks
read_db $build/4_place.odb

# The views are written without the port driver, because the timing model
# would count the clock port's driver into every arc. Each corner has its
# own session, since with several corners loaded every view gets the slow
# clock-to-output.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set sdc $build/abstract_$corner.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $copy
read_constraints $sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $build/$level.$corner.lib
