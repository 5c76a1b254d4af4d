# ==========================================================================
# ecmp_maint.floorplan.tcl -- maintenance outline, SRAM row and pin sides
# ==========================================================================

# Maintenance sits in the north row of the top between the west strip and
# the north-east region. Its SRAM row sets its height, and its area at the
# target utilization its width, up to the room that the row leaves.

# --------------------------------------------------------------- outline

set area   [expr {($cell_area * (1 + $growth_allowance) + $macro_area) / $core_utilization}]
lassign [sram_size fakeram_256x128] wide_width wide_height
set height [snap_up [expr {$wide_height + 2 * [lindex $macro_halo 1]}] $plan_row_grid]
set width  [snap_up [expr {$area / $height}] $plan_grid_x]
if {$width > [maint_width]} {
    set width  [maint_width]
    set height [snap_up [expr {$area / $width}] $plan_row_grid]
}
utl::info FLW 3 [format "maintenance outline %.3f x %.3f um" $width $height]
make_outline $width $height

# --------------------------------------------------------------- SRAM row

# Along the north edge and flush east, away from the pins that face the
# lanes: the two 256x64 stacked in the first column (liveness below, state
# above), then the master tables. Each column has its pin channel on its
# left.
lassign [sram_size fakeram_256x64] narrow_width narrow_height
set tables [order_by_patterns [instances_of fakeram_256x128] $sram_order]
set lists  [order_by_patterns [instances_of fakeram_256x64] {*live* *state*}]
lassign [sram_row [expr {1 + [llength $tables]}] $wide_width $plan_maint_channel] edges row_width
set shift [expr {$width - $row_width}]
set top [snap_down [expr {$plan_margin + $height - $wide_height}] $plan_grid_y]

# The two 256x64 abut. Each has its lowest pin 48 nm above its bottom edge
# and its highest 0.3 um below its top edge, so the upper one is mirrored
# (MX): the pins on both sides of the joint then lie 0.3 um from it, and an
# M4 wire into them keeps its spacing to the other SRAM (run route-maint-1
# left a spacing marker at the unmirrored pin).
set x [expr {[lindex $edges 0] + $shift + $plan_margin}]
set y $top
foreach sram $lists orientation {R0 MX} {
    place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $narrow_height}]
}
foreach sram $tables x [lrange $edges 1 end] {
    place_macro -macro_name [$sram getName] -location [list [expr {$x + $shift + $plan_margin}] $top] -orientation R0
}

# --------------------------------------------------------------- pins

# Link events on the west edge at its north end, facing the top's link
# port buffers at the north end of the west strip: the top has no rows
# above the partition, so pins on its north edge were reached only along
# the die's edge over the partition, where the global router finds no
# track (run grt-top-probe-9). Everything else on the south edge, facing
# channel A and the lanes.
set link   [port_names link_*]
set others {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $link} {
        lappend others $name
    }
}
set_io_pin_constraint -pin_names $link -region left:[expr {$height - 10.0}]-[expr {$height - 1.0}]
set_io_pin_constraint -pin_names $others -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
