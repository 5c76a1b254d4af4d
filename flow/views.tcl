# ==========================================================================
# views.tcl -- routed partition LEF and one Liberty view a corner
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set corner    $::env(CORNER)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
set_thread_count $::env(THREADS)

set final $build/final

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
read_corner_views [list $corner] $hard_blocks
read_db $final/$level.odb
read_spef $final/$level.spef

# The timing model counts the port driver into every arc, clock port
# included, so the views are written from a copy of the constraints
# without it.
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set sdc $build/reports/views_$corner.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $copy
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $final/$level.lef
}
write_timing_model -library_name ${level}_$corner -cell_name $level $final/$level.$corner.lib
