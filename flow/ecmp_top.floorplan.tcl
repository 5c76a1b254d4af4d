# ==========================================================================
# ecmp_top.floorplan.tcl -- top outline, partition rows, pins, regions
# ==========================================================================

# --------------------------------------------------------------- outline

# The die follows from the partitions. Its width holds the west strip, two
# lanes and the column channel, and its height two lane rows, channels A
# and B and the north row. The south band takes what the 1.5 outline
# leaves.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc block_size {name} {
    global dbu
    set master [[ord::get_db] findMaster $name]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [block_size ecmp_lane] lane_width lane_height
lassign [block_size ecmp_maint] maint_width maint_height

set core_width [snap_up [expr {$plan_strip_width + 2 * $lane_width + $plan_channel_width}] $plan_grid_x]
set stack [expr {2 * $lane_height + 2 * $plan_channel_width + $maint_height}]
if {$plan_aspect * ($core_width + 2 * $plan_margin) - 2 * $plan_margin - $stack < $plan_south_band_min} {
    set core_width [snap_up [expr {($stack + $plan_south_band_min + 2 * $plan_margin) / $plan_aspect - 2 * $plan_margin}] $plan_grid_x]
}
set die_width   [expr {$core_width + 2 * $plan_margin}]
set die_height  [snap_down [expr {$plan_aspect * $die_width}] $row_height]
set core_height [expr {$die_height - 2 * $plan_margin}]
set south_band  [expr {$core_height - $stack}]
utl::info FLW 4 [format "top outline %.3f x %.3f um, south band %.3f um" $die_width $die_height $south_band]
make_outline $core_width $core_height

# Every third M7 track belongs to the chip, so the top keeps only the other
# two of each three.
set m7 [[[ord::get_db] getTech] findLayer M7]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m7]
foreach offset $m7_track_offsets {
    make_tracks M7 -x_offset $offset -x_pitch [expr {3 * $m7_pitch}] -y_offset 0.016 -y_pitch $m7_pitch
}

# --------------------------------------------------------------- partitions

# The channels are drawn 0.1 um under their limit, so that place_macro,
# which puts each partition's pins on track, cannot widen one past it.
set channel  [expr {$plan_channel_width - 0.1}]
set west_x   [expr {$plan_margin + $plan_strip_width}]
set east_x   [expr {$west_x + $lane_width + $channel}]
set row2_y   [expr {$plan_margin + $south_band}]
set row1_y   [expr {$row2_y + $lane_height + $channel}]
set maint_y  [expr {$row1_y + $lane_height + $channel}]

# Lane row 1 has its outer edge north (R0), lane row 2 south (MX).
set lanes [order_by_patterns [instances_of ecmp_lane] {*lane0* *lane1* *lane2* *lane3*}]
set spots [list \
    [list $west_x $row1_y R0] \
    [list $east_x $row1_y R0] \
    [list $west_x $row2_y MX] \
    [list $east_x $row2_y MX]]
foreach lane $lanes spot $spots {
    lassign $spot x y orientation
    place_macro -macro_name [$lane getName] -location [list $x $y] -orientation $orientation
}
set maint [lindex [instances_of ecmp_maint] 0]
place_macro -macro_name [$maint getName] -location [list $west_x $maint_y] -orientation R0

# --------------------------------------------------------------- pins

# Request bits of lane k, in the order of the port list
proc lane_request {k} {
    set names [list "req_valid\[$k\]"]
    for {set bit 0} {$bit < 11} {incr bit} {
        lappend names "req_group\[[expr {11 * $k + $bit}]\]"
    }
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend names "req_profile\[[expr {4 * $k + $bit}]\]"
    }
    for {set bit 0} {$bit < 320} {incr bit} {
        lappend names "req_key\[[expr {320 * $k + $bit}]\]"
    }
    return $names
}

# Each lane's request enters the west edge beside its own lane row. Lanes
# 0 and 2 take the half in front of their own request pins, which lie near
# their outer edges, so that their feeds run straight east; lanes 1 and 3
# take the other half, and their feeds run north or south through the
# strip to the channels. With the halves the other way round, the feeds of
# lanes 0 and 2 crossed the register regions of lanes 1 and 3, and the
# strip's overflow gathered there (run grt-top-probe-10).
set row1_middle [expr {$row1_y + $lane_height / 2}]
set row2_middle [expr {$row2_y + $lane_height / 2}]
set request_spans [list \
    [list $row1_middle [expr {$row1_y + $lane_height}]] \
    [list $row1_y $row1_middle] \
    [list $row2_y $row2_middle] \
    [list $row2_middle [expr {$row2_y + $lane_height}]]]
set request_regions {}
for {set k 0} {$k < 4} {incr k} {
    lassign [lindex $request_spans $k] low high
    set_io_pin_constraint -pin_names [lane_request $k] -region left:$low-$high
    lappend request_regions [list $k $low $high]
}

set channel_b_low  [expr {$row2_y + $lane_height}]
set channel_b_high $row1_y
set_io_pin_constraint -pin_names {core_clk core_rst_n req_hold} -region left:$channel_b_low-$channel_b_high
set_io_pin_constraint -pin_names [port_names res_*] -region right:$maint_y-$die_height
# Link pins on the north edge above the west strip, so that their
# buffers sit beside the partition's link pins at the strip's north end
set_io_pin_constraint -pin_names [port_names link_*] -region top:0-[expr {$west_x - 1.0}]
set_io_pin_constraint -pin_names [concat [port_names ring_*] [port_names scan_*] test_mode] -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

# --------------------------------------------------------------- register regions

# The request input registers and the registers that feed each lane (edge
# 1, after the profile read) sit in the west strip beside the lane's
# request pins. The result output registers sit in the north-east region.
# All are found from the pins they face, through the inverters that the
# QN-only flops need.
proc facing_registers {nets direction} {
    set found {}
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set facing [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
                if {!$facing} {
                    continue
                }
                if {[$master isSequential]} {
                    lappend found $inst
                } elseif {[regexp {^(INV|BUF)} [$master getName]]} {
                    set pin [expr {$direction eq "in" ? "Y" : "A"}]
                    lappend next [[$inst findITerm $pin] getNet]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

proc port_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        lappend nets [[$block findBTerm $name] getNet]
    }
    return $nets
}

proc pin_nets {inst pattern} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# A region keeps every other cell out, so each is a column along its edge
# only as wide as its registers need at the region fill.
proc register_region {name edge low high insts} {
    global dbu plan_margin plan_grid_x region_fill die_width
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set width [snap_up [expr {max(2.16, $area / $region_fill / ($high - $low))}] $plan_grid_x]
    if {$edge eq "west"} {
        set box [list $plan_margin $low [expr {$plan_margin + $width}] $high]
    } else {
        set box [list [expr {$die_width - $plan_margin - $width}] $low [expr {$die_width - $plan_margin}] $high]
    }
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    utl::info FLW 5 [format "region %s holds %d registers in %.2f um along the %s edge" $name [llength $insts] $width $edge]
}

foreach entry $request_regions lane $lanes {
    lassign $entry k low high
    set registers [facing_registers [port_nets [lane_request $k]] in]
    lappend registers {*}[facing_registers [pin_nets $lane req_*] out]
    register_region request_$k west $low $high $registers
}
set results [facing_registers [port_nets [port_names res_*]] out]
register_region result east $maint_y [expr {$die_height - $plan_margin}] $results
