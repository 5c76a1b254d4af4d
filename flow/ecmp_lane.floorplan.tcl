# ==========================================================================
# ecmp_lane.floorplan.tcl -- lane outline, SRAM row and pin sides
# ==========================================================================

# The lane is drawn as lane row 1 places it (R0): outer edge north, inner
# edge south beside channel B, request entering on the west edge.

# --------------------------------------------------------------- outline

# The height moves in steps of 2.16 um (0.8 points of utilization), so it
# is rounded down and the width, in steps of one site, takes up the rest.
set area   [expr {($cell_area * (1 + $growth_allowance) + $macro_area) / $core_utilization}]
set height [snap_down [expr {$area / [lane_width]}] $plan_row_grid]
set width  [snap_up [expr {$area / $height}] $plan_grid_x]
utl::info FLW 3 [format "lane outline %.3f x %.3f um" $width $height]
make_outline $width $height

# --------------------------------------------------------------- SRAM row

# Along the inner edge, west to east in the order the lookup reads them,
# each with its pin channel on its left.
set srams [order_by_patterns [instances_of fakeram_256x128] $sram_order]
lassign [sram_size fakeram_256x128] sram_width sram_height
lassign [sram_row [llength $srams] $sram_width $plan_lane_channel] edges row_width
set y [snap_up $plan_margin $plan_grid_y]
foreach sram $srams x $edges {
    place_macro -macro_name [$sram getName] -location [list [expr {$x + $plan_margin}] $y] -orientation R0
}

# --------------------------------------------------------------- pins

# Request on the west edge next to the outer corner. Result, broadcast,
# reset and scan on the outer edge.
#
# The clock enters on the inner edge, in the middle SRAM channel, which
# faces channel B and the top's clock hub at the column channel. From
# pins on the outer edge the top's branches ran 140 to 250 um through
# the channels to the lanes, and the lanes' pins read 331 to 409 ps at
# SS on the seventh pass's first global route, the latest of any
# partition (run grt-top-27). From the inner edge every lane's pin is at
# most about 75 um from the hub.
set request [port_names req_*]
set others  {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $request && $name ne "core_clk"} {
        lappend others $name
    }
}
set die_height [expr {$height + 2 * $plan_margin}]
set request_low [expr {$die_height - $request_span}]
set middle [lindex $edges 2]
set clock_low  [expr {$middle + $plan_margin - $plan_lane_channel + 1.5}]
set clock_high [expr {$middle + $plan_margin - 1.5}]
set_io_pin_constraint -pin_names $request -region left:$request_low-$die_height
set_io_pin_constraint -pin_names core_clk -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names $others -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
