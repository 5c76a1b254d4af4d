# ==========================================================================
# plan.tcl -- outline figures shared by every level
# ==========================================================================

# Top rows and regions (um)
set plan_strip_width      30.0
set plan_channel_width    12.0
set plan_northeast_width  30.0
set plan_south_band_min   15.0
set plan_aspect           1.5

# SRAM rows (um), each SRAM with its pin channel on its left. The routed
# lane of the sixth pass used at most 22% of the area of its 9.72 um
# channels, its hold buffers within 5 um of the SRAM; 7 um leaves the SRAM
# pins' nets M5 over the SRAM, which blocks only M1 to M4. The maintenance
# partition keeps its 9.72 um channels, since its row is not what sets its
# width.
set plan_lane_channel     7.0
set plan_maint_channel    9.72
set plan_lane_columns     5
set plan_maint_columns    6

# Placement grid (um): sites in x, M4 pin tracks and rows in y. The core
# sits a margin inside the die, so that the edge rails and their vias lie
# inside it.
set plan_margin           0.54
set plan_grid_x           0.054
set plan_grid_y           0.048
set plan_row_grid         2.16

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc sram_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# West edges of a row of SRAM columns, each column after its pin channel,
# and the width that the row needs
proc sram_row {columns column_width channel} {
    global plan_grid_x
    set edges {}
    set x 0.0
    for {set column 0} {$column < $columns} {incr column} {
        set x [snap_up [expr {$x + $channel}] $plan_grid_x]
        lappend edges $x
        set x [expr {$x + $column_width}]
    }
    return [list $edges [snap_up $x $plan_grid_x]]
}

# The lane is at least as wide as its SRAM row. Maintenance is at most as
# wide as the north row between the west strip and the north-east region.
proc lane_width {} {
    global plan_lane_columns plan_lane_channel
    lassign [sram_size fakeram_256x128] width height
    return [lindex [sram_row $plan_lane_columns $width $plan_lane_channel] 1]
}

proc maint_width {} {
    global plan_channel_width plan_northeast_width plan_grid_x
    return [snap_down [expr {2 * [lane_width] + $plan_channel_width - $plan_northeast_width}] $plan_grid_x]
}

proc make_outline {core_width core_height} {
    global site_name plan_margin
    set die [list 0 0 [expr {$core_width + 2 * $plan_margin}] [expr {$core_height + 2 * $plan_margin}]]
    set core [list $plan_margin $plan_margin [expr {$core_width + $plan_margin}] [expr {$core_height + $plan_margin}]]
    initialize_floorplan -die_area $die -core_area $core -site $site_name
    source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
}

proc instances_of {master_names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $master_names} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Instances in the order of the patterns, each pattern taking the first
# unused instance whose name matches it.
proc order_by_patterns {insts patterns} {
    set ordered {}
    foreach pattern $patterns {
        foreach inst $insts {
            if {$inst ni $ordered && [string match $pattern [$inst getName]]} {
                lappend ordered $inst
                break
            }
        }
    }
    foreach inst $insts {
        if {$inst ni $ordered} {
            lappend ordered $inst
        }
    }
    return $ordered
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}
