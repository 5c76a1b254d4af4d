# ==========================================================================
# handoff.tcl -- hand-off views of the top, one corner a session
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set corner    $::env(CORNER)
set views     $::env(VIEWS)
set work      $::env(WORK)
set library   $::env(LIBRARY)
set flow_dir  $::env(FLOW_DIR)
set revision  $::env(REVISION)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
set_thread_count $::env(THREADS)

set final $build/final

read_corner_views [list $corner] $hard_blocks
read_db $final/$level.odb

# --------------------------------------------------------------- abstract

# The chip routes every third M7 track over the whole top, so M7 cannot be
# blocked as a whole layer like M1 to M6. The abstract is written twice,
# with every layer blocked and with every shape exact (bloat factor 0), and
# the whole-layer M7 obstruction of the first is replaced by the M7 shapes
# of the second. The whole-layer obstructions span the shapes' bounding
# box, which in revision B ends 49 nm short of the east edge, so they are
# widened to the outline.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $work/$level.bloated.lef
    write_abstract_lef -bloat_factor 0 $work/$level.exact.lef

    set m7_shapes {}
    set layer ""
    set in_obstruction 0
    set exact [open $work/$level.exact.lef]
    while {[gets $exact line] >= 0} {
        switch -regexp -matchvar match -- $line {
            {^\s*OBS\s*$}        { set in_obstruction 1 }
            {^\s*LAYER\s+(\S+)}  { set layer [lindex $match 1] }
            {^\s*RECT\s} {
                if {$in_obstruction && $layer eq "M7"} {
                    lappend m7_shapes $line
                }
            }
        }
    }
    close $exact
    if {![llength $m7_shapes]} {
        error "the exact abstract has no M7 obstruction"
    }

    set die [[ord::get_db_block] getDieArea]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
    set replaced 0
    set layer ""
    set in_obstruction 0
    set bloated [open $work/$level.bloated.lef]
    set abstract [open $views/$level.lef w]
    while {[gets $bloated line] >= 0} {
        switch -regexp -matchvar match -- $line {
            {^\s*OBS\s*$}        { set in_obstruction 1 }
            {^\s*LAYER\s+(\S+)}  { set layer [lindex $match 1] }
            {^\s*RECT\s} {
                if {$in_obstruction && $layer eq "M7"} {
                    set line [join $m7_shapes \n]
                    incr replaced
                } elseif {$in_obstruction} {
                    set line "     RECT  [join $outline] ;"
                }
            }
        }
        puts $abstract $line
    }
    close $bloated
    close $abstract
    if {$replaced != 1} {
        error "the whole-layer abstract has $replaced M7 obstructions, not one"
    }
    utl::info FLW 95 "abstract: [llength $m7_shapes] M7 obstructions in place of the whole layer"
}

# --------------------------------------------------------------- timing model

# As for the partitions' views, the model is written from a copy of the
# constraints without the port driver, which it would count into every
# arc. The parasitics are read before the constraints, as sign-off reads
# them, so that the port budgets refer to the same reference register
# (polypore-ECMP integration notes, section 4).
set source [open $::env(SDC_FUNC)]
set text [read $source]
close $source
set sdc $work/views_$corner.sdc
set copy [open $sdc w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $copy
read_spef $final/$level.spef
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${library}_$corner -cell_name $level $views/$level.$corner.lib

# --------------------------------------------------------------- copies and record

if {$corner eq "SS"} {
    foreach kind {gds v spef} {
        file copy -force $final/$level.$kind $views/$level.$kind
    }
    file copy -force $::env(SDC_FUNC) $views/$level.func.sdc
    file copy -force $::env(SDC_SHIFT) $views/$level.shift.sdc

    # Paths under the build folder or the checkout, as the record shows them
    proc shown {path} {
        set root [file dirname $::flow_dir]
        foreach folder [list $::env(BUILD_ROOT) $root] {
            if {[string first $folder/ $path] == 0} {
                return [string range $path [string length $folder/] end]
            }
        }
        return $path
    }

    set record [open $views/views.txt w]
    puts $record "$level hand-off views, revision $revision"
    puts $record "Database: [shown $final/$level.odb]"
    puts $record ""
    puts $record "Every view comes from this database or from the files that its final stage"
    puts $record "wrote beside it. The SPEF serves SS, TT and FF alike, because the kit has"
    puts $record "one set of extraction rules and the final stage extracts once. The timing"
    puts $record "models leave out the port driver of the functional constraints. Both SDC"
    puts $record "files take their port budgets from the sign-off's at_mean_arrival, which"
    puts $record "they source."
    puts $record ""
    puts $record [format "%-20s %s" view source]
    puts $record [format "%-20s %s" $level.gds "[shown $final/$level.gds], partitions merged"]
    puts $record [format "%-20s %s" $level.lef "[shown $final/$level.odb], M1 to M6 blocked whole, M7 shape by shape"]
    foreach view_corner $final_corners {
        puts $record [format "%-20s %s" $level.$view_corner.lib "[shown $final/$level.odb] and [shown $final/$level.spef] at $view_corner"]
    }
    puts $record [format "%-20s %s" $level.v "[shown $final/$level.v], without fillers"]
    puts $record [format "%-20s %s" $level.spef [shown $final/$level.spef]]
    puts $record [format "%-20s %s" $level.func.sdc [join $::env(FUNC_SOURCES) ", then "]]
    puts $record [format "%-20s %s" $level.shift.sdc [shown $::env(SDC_SHIFT)]]
    puts $record ""
    close $record
}
