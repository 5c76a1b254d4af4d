# ==========================================================================
# ecmp_top.tcl -- flow settings of the top level
# ==========================================================================

# --------------------------------------------------------------- synthesis

set synth_blackboxes  {ecmp_lane ecmp_maint}
set synth_parameters  {}
set synth_clock_ps    1000

# --------------------------------------------------------------- floorplan

set hard_blocks       {ecmp_lane ecmp_maint}
set macro_halo        {1.08 1.08}
set pin_layers_horizontal M4
set pin_layers_vertical   M5
set m7_pitch          0.064
set m7_track_offsets  {0.080 0.144}

# Register regions are filled to 40% of their area.
set region_fill       0.4

# --------------------------------------------------------------- power grid

set pdn_pin_layer     M7
set pdn_m5_pitch      5.4
set pdn_m5_offset     0.297
set pdn_m5_spacing    0.096
set pdn_m6_pitch      5.4
set pdn_m6_offset     0.513
set pdn_m7_pitch      10.752
set pdn_m7_offset     0.064
set macro_halo_grid   {1.08 1.08 1.08 1.08}

# Both M5 straps of a pair are centred on M3 tracks (0.009 um plus
# multiples of 0.036 um from the die's edge), so that the 0.09 um M3 pads
# of their M2 to M5 via stacks block three M3 tracks each and leave the
# tracks beside them legal. With a 0.3 um offset and 0.072 um spacing, as
# in the partitions, the VDD pads covered 3 nm of the wire on the next
# track: one free M3 track was left between the straps, and the detailed
# route shorted a west-strip net to a VDD pad there (M3 at x 11.788, y
# 138.510 um, run signoff-top-5p; traced in run edge-diag-1).
if {[llength [info commands add_pdn_stripe]] && ![llength [info commands add_pdn_stripe_platform]]} {
    rename add_pdn_stripe add_pdn_stripe_platform
    proc add_pdn_stripe {args} {
        set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
        set spacing [lsearch -exact $args -spacing]
        if {$layer eq "M5" && $spacing >= 0} {
            lset args [expr {$spacing + 1}] $::pdn_m5_spacing
        }
        return [uplevel 1 [list add_pdn_stripe_platform {*}$args]]
    }
}

# The kit's LEF gives V6 cuts 34 nm of spacing, and the power grid's M6 to
# M7 via arrays were generated at that spacing; sign-off's deck asks 45
# nm (V6.S.1-2-3: 3,119 markers in the grid's via arrays, run
# signoff-top-4). The top's M6 to M7 connections therefore set a cut
# pitch of 80 nm (32 nm cuts, 48 nm apart) both ways. (The partitions
# have no M7.)
set pdn_m67_cut_pitch {0.080 0.080}
if {[llength [info commands add_pdn_connect]] && ![llength [info commands add_pdn_connect_platform]]} {
    rename add_pdn_connect add_pdn_connect_platform
    proc add_pdn_connect {args} {
        set layers [lindex $args [expr {[lsearch -exact $args -layers] + 1}]]
        if {$layers eq {M6 M7} && "-cut_pitch" ni $args} {
            lappend args -cut_pitch $::pdn_m67_cut_pitch
        }
        return [uplevel 1 [list add_pdn_connect_platform {*}$args]]
    }
}

# --------------------------------------------------------------- scan

set scan_exclude      {*_sync.*}
set scan_chains       {core_clk {scan_in[5] scan_out[5] scan_in[6] scan_out[6]} ring_clk {scan_in[7] scan_out[7]}}
set scan_band         10.0

# --------------------------------------------------------------- placement

set place_density     0.62
set place_overflow    0.1

# Sites and rows a cell may move in legalization. Cells that global
# placement leaves over a macro need the longer moves.
set dpl_max_displacement {3000 600}

# With the maintenance partition's view of rebuild-4, the top's timing-driven
# global placement crashed twice at the same point (segmentation fault as
# the region request_2 finished, run global-top-21). Keeping none of its
# virtual repairs (-keep_resize_below_overflow 0) avoided the crash, but
# the placement stage then buffered 992 nets with 3,393 buffers (775
# before), placed without regard to congestion, and the first global
# route's overflow rose from 3,735 to 35,890, most of it on M4 and M6
# between the lanes; 41 units were left after 30 iterations and setup read
# -732 ps at SS (runs grt-top-23, grt-diag-1). With the partitions' SLVT
# views the stock global placement finishes (run gpl-trial-1), so it is
# used again.
set setup_margin      0

# --------------------------------------------------------------- clock tree

# The tree builder's single H-tree over the whole die spread the top's
# registers over 240 ps and reached 631 ps at SS (run cts-top-1): nine
# tenths of the registers sit in narrow channels and in the west strip, and
# the H-tree's last branches there ran long and unbalanced, while its macro
# tree put the partitions' clock pins 132 ps apart. The top's tree is
# therefore built in three parts:
#
#   1. The registers of each clock are split into compact groups, at most
#      clock_group_size registers and clock_group_length um on a side, and
#      each group gets a tap buffer at its centre. The tree builder builds
#      a local tree below each tap only (-clk_nets).
#   2. A trunk of buffers, clock_trunk_step um apart along the channels,
#      runs from each clock port to every tap and every partition clock pin.
#      The core clock's trunk runs first to a hub at the crossing of the
#      column channel and channel B, and fans out from there.
#   3. Each branch is padded with delay buffers at its end until every
#      group's mean arrival, and every partition pin's arrival plus the
#      partition's own insertion delay (its view's max_clock_tree_path),
#      meets the latest of them.

set clock_group_size    400
set clock_group_length  80.0
# The tree builder clusters the sinks of a net only above 200 sinks, so a
# smaller group's leaf nets may span the whole group: one placement left a
# west-strip register 95.8 um from its leaf buffer in a channel group of 17,
# 61.5 ps of clock slew at TT against 60 (runs signoff-top-5p and
# clock-slew-1). Such groups are split until width plus height is at most
# this many um.
set clock_group_span    40.0
# With trunk buffers 90 um apart, the core clock's branches west from the
# hub shared one BUFx16f (core_clk_trunk_89) whose net ran some 190 um to
# 20 trunk and pad buffers (80 fF): at global route its loads read 357 ps
# of slew at SS against the 320 ps limit, its farthest load arrived 117 ps
# after it at FF on extracted parasitics, and the registers, balanced on
# placement estimates to 591.3 ps at SS, read 524.7 to 701.0 ps on the
# global route's (runs cts-top-13, grt-top-18, eco-top-2). The trunk's
# delay was mostly in such wires, where the estimate is least sure. At
# 40 um the wire between two trunk buffers holds about a fifth of that RC.
#
# At 40 um, though, a BUFx16f stage took about 30 ps at SS, 25 of them the
# buffer's own delay, and the east lanes' clock pins, 420 um of channel
# from the core clock's pin, were reached through 14 stages at 441 ps on
# placement estimates (run cts-top-16). Their pins plus the lane's 208.5
# ps of insertion set the padding's goal for every register, and the
# registers' latest arrival was 726.7 ps at SS extracted (run flat-2)
# against the 595 ps of the specification. The step is 50 um, and the
# root's last buffer stands at the hub: it stood 8 um before a hub buffer
# (a stage of about 25 ps on every path through the hub). The partitions'
# pins then read 516 to 586 ps with their insertion at SS, on placement
# estimates, against 543 to 612 ps (runs cts-top-18 and cts-top-15).
#
# Feeding the west strip's groups from the port, not through the hub,
# was tried and left: their branches became chains of 19 to 23 delay
# buffers, whose delay falls more from SS to FF (SS/FF 1.70) than the
# trunk's (1.56) and the partitions' (1.53). Balanced at SS, the top's
# registers then spread 95 ps at FF (38 through the hub), and balanced on
# the mean of SS and scaled FF, their latest arrival at SS rose 22 ps and
# hold repair took 3,931 buffers against 3,601 (runs cts-top-15 to
# cts-top-18).
#
# At 50 um a stage took 35 to 64 ps at SS on the global route's
# parasitics, 25 of them the buffer's own, and the east lanes' clock pins
# read 450 ps (run grt-top-20): with the lanes' 208.5 ps inside, 659 ps
# against the 595 ps of the specification. Stages of 100 um were tried
# and left. On placement estimates they lowered the padding's goal from
# 576.0 to 543.9 ps (run cts-top-21), but on the global route the root's
# first 100 um stage along channel B, through the west strip, took 218 ps
# at SS and the next (68 um) 171 ps; the lanes' pins read 600 to 743 ps
# and the registers 804 to 1125 ps (run grt-trial-4). Routing the trunk's
# nets alone on M6 and M7 was tried too and left: a higher clock layer
# range takes every non-leaf clock net up, the taps' trees and delay
# buffers' chains with them, and left 227 units of overflow on M6 (runs
# grt-top-21b, grt-trial-2 and -3).
#
# The trunk's buffers are SLVT. Swapped from LVT on the fourth pass's
# clock tree database (placement estimates), the partitions' clock pins
# came 50 to 60 ps sooner at SS (latest 415.9 to 356.3 ps) and 15 to 18 ps
# at FF; the taps' own trees in SLVT gained only some 10 ps more and stay
# LVT (run slvt-trial-1).
set clock_trunk_step    50.0
set clock_trunk_buffer  BUFx16f_ASAP7_75t_SL
set clock_pad_buffer    BUFx2_ASAP7_75t_L
set clock_pad_rounds    4

# The request input registers take data that may change at the registers'
# mean clock arrival (the port budget's -min of 0), so each was about 85 ps
# short of hold at the fast corner and the repair took some 12,000 buffers,
# nearly all in the west strip (runs cts-top-8, cts-top-9). The groups of
# the request regions are padded to this many ps before the rest, which
# keeps them within the 50 ps that sign-off allows port registers from the
# mean: with about 2,800 of the 4,500 registers in these regions, the mean
# moves about 25 ps toward them.
set clock_request_lead  40.0

proc clk_um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clk_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clk_box {inst} {
    set box [$inst getBBox]
    return [list [clk_um [$box xMin]] [clk_um [$box yMin]] [clk_um [$box xMax]] [clk_um [$box yMax]]]
}

# Partition outlines, and the corridors between them: the west strip and
# the band south of the lanes (each 3 um off the lanes' edge), the column
# channel, and channels A and B.
proc clk_corridors {} {
    global clk_blocks clk_corridor_x clk_corridor_y
    set clk_blocks {}
    foreach inst [instances_of {ecmp_lane ecmp_maint}] {
        lappend clk_blocks [clk_box $inst]
    }
    set lanes {}
    foreach inst [instances_of ecmp_lane] {
        lappend lanes [clk_box $inst]
    }
    set maint [clk_box [lindex [instances_of ecmp_maint] 0]]
    set xs [lsort -real -unique [concat [lmap b $lanes {lindex $b 0}] [lmap b $lanes {lindex $b 2}]]]
    set ys [lsort -real -unique [concat [lmap b $lanes {lindex $b 1}] [lmap b $lanes {lindex $b 3}]]]
    # xs: west edge, column channel's west and east edges, east edge
    # ys: south edge, channel B's south and north edges, north edge
    set clk_corridor_x [list [expr {[lindex $xs 0] - 3.0}] [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]]
    set clk_corridor_y [list [expr {[lindex $ys 0] - 3.0}] [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}] \
        [expr {([lindex $ys 3] + [lindex $maint 1]) / 2}]]
}

# The nearest point 1 um outside any partition that holds the given one
proc clk_clear_point {x y} {
    global clk_blocks
    foreach box $clk_blocks {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set moves [list [list [expr {$bx0 - 1.0}] $y] [list [expr {$bx1 + 1.0}] $y] \
                [list $x [expr {$by0 - 1.0}]] [list $x [expr {$by1 + 1.0}]]]
            set best ""
            foreach move $moves {
                set d [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d {*}$move]
                }
            }
            return [lrange $best 1 2]
        }
    }
    return [list $x $y]
}

# Whether a horizontal or vertical segment stays out of every partition.
# Signal nets may cross a partition north to south on M7 (clk_cross_vertical),
# the clock's trunk, whose buffers stand along its path, may not.
set clk_cross_vertical 0
proc clk_segment_clear {x0 y0 x1 y1} {
    global clk_blocks clk_cross_vertical
    if {$clk_cross_vertical && $x0 == $x1} {
        return 1
    }
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $clk_blocks {
        lassign $box bx0 by0 bx1 by1
        if {$hx > $bx0 + 0.3 && $lx < $bx1 - 0.3 && $hy > $by0 + 0.3 && $ly < $by1 - 0.3} {
            return 0
        }
    }
    return 1
}

proc clk_path_length {path} {
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# The shortest of the candidate paths whose every segment keeps out of the
# partitions, or "" if none does
proc clk_shortest_clear {candidates} {
    set best ""
    foreach path $candidates {
        set clear 1
        foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
            if {![clk_segment_clear {*}$p {*}$q]} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || [clk_path_length $path] < [clk_path_length $best])} {
            set best $path
        }
    }
    return $best
}

# Shortest path of horizontal and vertical segments from a to b that keeps
# out of the partitions: an L either way, or a detour along a corridor.
proc clk_path {a b} {
    global clk_corridor_x clk_corridor_y
    lassign $a ax ay
    lassign $b bx by
    set candidates [list [list $a [list $bx $ay] $b] [list $a [list $ax $by] $b]]
    foreach cy $clk_corridor_y {
        lappend candidates [list $a [list $ax $cy] [list $bx $cy] $b]
    }
    foreach cx $clk_corridor_x {
        lappend candidates [list $a [list $cx $ay] [list $cx $by] $b]
    }
    set best [clk_shortest_clear $candidates]
    # Where no corridor alone serves (from channel B's east end to the
    # north-east region, say), one corridor of each direction: a column
    # then a row, or a row then a column.
    if {$best eq ""} {
        set candidates {}
        foreach cx $clk_corridor_x {
            foreach cy $clk_corridor_y {
                lappend candidates [list $a [list $cx $ay] [list $cx $cy] [list $bx $cy] $b]
                lappend candidates [list $a [list $ax $cy] [list $cx $cy] [list $cx $by] $b]
            }
        }
        set best [clk_shortest_clear $candidates]
    }
    if {$best eq ""} {
        utl::warn FLW 81 "no clear path from $a to $b; the buffers are legalized off the partitions"
        set best [lindex $candidates 0]
    }
    return $best
}

# Points along a path at distances first, first + step, ... that end at
# least 3 um before its end
proc clk_points {path first step} {
    set points {}
    set d $first
    set length [clk_path_length $path]
    while {$d < $length - 3.0 || ![llength $points]} {
        set d [expr {min($d, max(0.0, $length - 3.0))}]
        set walked 0.0
        foreach p [lrange $path 0 end-1] q [lrange $path 1 end] {
            lassign $p px py
            lassign $q qx qy
            set segment [expr {abs($qx - $px) + abs($qy - $py)}]
            if {$walked + $segment >= $d || $q eq [lindex $path end]} {
                set f [expr {$segment > 0 ? min(1.0, ($d - $walked) / $segment) : 0.0}]
                lappend points [list [expr {$px + $f * ($qx - $px)}] [expr {$py + $f * ($qy - $py)}]]
                break
            }
            set walked [expr {$walked + $segment}]
        }
        set d [expr {$d + $step}]
    }
    return $points
}

set clk_serial 0
proc clk_buffer {master_name x y net_in prefix} {
    global clk_serial
    set block [ord::get_db_block]
    incr clk_serial
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$clk_serial]
    set net [odb::dbNet_create $block ${prefix}_net_$clk_serial]
    $net setSigType CLOCK
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $net
    $inst setLocation [clk_dbu [expr {$x - [clk_um [$master getWidth]] / 2}]] [clk_dbu $y]
    $inst setPlacementStatus PLACED
    return [list $inst $net]
}

# Registers split at the median along the longer side until each group is
# small enough. Items are {iterm x y}.
proc clk_split {items} {
    global clock_group_size clock_group_length clock_group_span
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count <= $clock_group_size && $width <= $clock_group_length && $height <= $clock_group_length
        && ($count > 200 || $width + $height <= $clock_group_span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clk_split [lrange $sorted 0 $half-1]] [clk_split [lrange $sorted $half end]]]
}

# --------------------------------------------------------------- detours

# Global route did not converge on the top (runs grt-top-1 to grt-top-3):
# its overflow ran across the lanes, at the heights of lanes 1 and 3's
# request pins, which face the column channel and are fed from the west
# strip around lanes 0 and 2. The router's first pattern runs straight
# over the lanes, where no horizontal layer is free, and it did not find
# the detour. Each load of a net (of eight loads at most) whose shortest
# clear path from the driver needs a corridor (clk_path) therefore gets a
# buffer at that path's third point: the corner after the first corridor
# of a path through one corridor, or the crossing of the two corridors of
# a path through two. Each of its two parts then has a clear L.
#
# Over a partition only M7 is free, and it runs north to south, so only
# east-west runs need the detour; a net that crosses a lane row north to
# south, such as lane 3's result on its way to the north-east region, runs
# straight over it on M7. Until the seventh pass the detour also took those:
# 222 of the 970 loads that the first round buffered on the sixth pass's
# placed top (run m7-diag-1). The buffers that timing repair adds later
# in straight lines are treated the same way before global routing (proc
# route_before_global).
set detour_buffer     BUFx4_ASAP7_75t_L

# Sends a detour {iterm path} of the list through the row corridor at the
# given height, where that path is clear
proc clk_set_corridor {list_name index corridor_y} {
    upvar $list_name detours
    lassign [lindex $detours $index] iterm path
    set start [lindex $path 0]
    set load [lindex $path end]
    set other [list $start [list [lindex $start 0] $corridor_y] [list [lindex $load 0] $corridor_y] $load]
    if {[clk_shortest_clear [list $other]] ne ""} {
        lset detours $index 1 $other
    }
}

proc top_detour_round {prefix} {
    global detour_buffer clk_corridor_x clk_corridor_y
    set ::clk_cross_vertical 1
    set block [ord::get_db_block]
    set detours {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
            continue
        }
        set start ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found dx dy
                set start [list [clk_um $dx] [clk_um $dy]]
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set box [$bterm getBBox]
                set start [list [clk_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [clk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        if {$start eq "" || [llength $loads] > 64} {
            continue
        }
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found px py
            set path [clk_path $start [list [clk_um $px] [clk_um $py]]]
            if {[llength $path] >= 4} {
                lappend detours [list $iterm $path [expr {[llength $loads] > 1}]]
            }
        }
    }

    # The column channel feeds the request pins of lanes 1 and 3, which
    # face it. In the first full probe, with every load on its shortest
    # path, channel A and the column channel below it each carried about
    # 500 nets at their corner, against about 570 tracks (run
    # grt-top-probe-8). Lane 1's loads are therefore split by height: the
    # lower half come through channel B, the upper half through channel A.
    # Lane 3's come through the south band, which has room for them.
    lassign $clk_corridor_y south_y channel_b_y channel_a_y
    set column_x [lindex $clk_corridor_x 1]
    set north {}
    set index 0
    foreach detour $detours {
        lassign $detour iterm path
        lassign [lindex $path end] px py
        if {abs($px - $column_x) < 8.0 && $py > $channel_b_y && $py < $channel_a_y} {
            lappend north [list $index $py]
        } elseif {abs($px - $column_x) < 8.0 && $py > $south_y && $py < $channel_b_y} {
            clk_set_corridor detours $index $south_y
        }
        incr index
    }
    set north [lsort -real -index 1 $north]
    set half [expr {[llength $north] / 2}]
    set moved 0
    foreach item $north {
        lassign $item index py
        set corridor [expr {$moved < $half ? $channel_b_y : $channel_a_y}]
        clk_set_corridor detours $index $corridor
        incr moved
    }

    # A net of one load gets its buffer at the path's third point. A net of
    # several loads gets it at the first corner instead, one buffer for the
    # loads that share that corner: with the buffers far from the driver,
    # the router's Steiner tree of the driver's net ran straight over the
    # lanes to reach them (test_mode, run grt-top-probe-11). Its net then
    # keeps to straight runs from the driver, and the buffer's own net is
    # an L, or is buffered again in the next round.
    set groups {}
    foreach detour $detours {
        lassign $detour iterm path several
        set corner [lindex $path [expr {$several ? 1 : 2}]]
        set key [list [$iterm getNet] {*}[lmap v $corner {format %.1f $v}]]
        dict lappend groups $key $iterm
    }
    set added 0
    dict for {key iterms} $groups {
        lassign $key net cx cy
        set name ${prefix}_[incr added]
        set pins [lmap iterm $iterms {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        insert_buffer -buffer_cell $detour_buffer -load_pins $pins \
            -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
    }
    set ::clk_cross_vertical 0
    return [llength $detours]
}

# Rounds of detour buffers until every net has a clear path (three at most)
proc top_detour_buffers {prefix} {
    set total 0
    for {set round 1} {$round <= 3} {incr round} {
        set found [top_detour_round ${prefix}_$round]
        utl::info FLW 87 "round $round: $found loads buffered at their detours ($prefix)"
        incr total $found
        if {!$found} {
            break
        }
    }
    return $total
}

# Hold repair at global route routes every hold buffer's nets again over
# the whole gcell grid at once. On the top, 2,197 endpoints short by up to
# 106 ps kept that repair going for over an hour (run grt-top-14), so the
# top's hold was repaired after the clock tree, on placement parasitics,
# and in the ECO on extracted ones. The repair now routes with no
# congestion iterations, and the ECO's 473 hold buffers on request inputs,
# routed in its 4 bounded iterations far longer than their pins' distance,
# took setup at SS from +16.2 to -693.7 ps (run eco-top-3): the top's hold
# is repaired at global route again, so that the main detailed route
# routes those buffers, and the ECO mends what extraction reads on top.
set route_hold_repair 1

# The top's first detailed route did not converge: 26,076 markers after
# its first iteration and still 4,947 after its tenth, each iteration 8 to
# 12 minutes on 8 threads (run route-top-2). For the first full pass the
# top's detailed route is bounded at 12 iterations, without tear-up
# rounds, and whatever markers are left are carried into the database,
# counted in the stage's log and listed in its report, so that the GDS and
# sign-off run on it. The partitions keep the full route and stop on any
# marker. In run route-top-3 the markers fell from 16,131 after the first
# iteration to 176 after the twelfth, the last five iterations taking 1.3
# to 4.2 minutes each on the few places left: the bound is now 20, which
# costs that much more only where the route has not ended by itself.
set level_route_end_iteration 20
set route_marker_rounds 0
set route_markers_allowed 1

# The partitions' layer adjustments keep back up to half of a layer's
# tracks for the pin access of dense standard cells. The top's cells fill
# only the west strip and the channels, and the 12 um channels were sized
# for their buses on most of their tracks (about two thirds of M2, M4 and
# M6 for one lane's request): with those adjustments, channel A at the
# column channel was over its capacity. Lower ones cut a three-iteration
# probe's overflow on the clock tree's database from 34,362 to 6,681 (run
# grt-top-probe-5).
set route_layer_adjustments {
    M2 0.30
    M3 0.20
    M4 0.10
    M5 0.10
    M6 0.10
    M7 0.10
}

# Synthesis gives the design one tie cell of each kind. The top's tie-high
# net reached the synchronizers in channel B from channel A, straight over
# lane 0 (run grt-top-probe-11): each load now gets a tie cell beside it.
#
# The global router blocks its top routing layer wherever a hardened block
# obstructs the layer just below it (extendObstructions in its source), so
# with M7 on top, M7 had no capacity over any partition, though the
# partitions end at M6 (run grt-top-probe-6): 0 free tracks a gcell over
# u_lane0 (run m7-diag-1). With M8 in the layer range at zero capacity the
# rule moves to M8, and M7 over the lane has 4.82 of its 5.94 tracks a gcell
# free, as in the south band (4.83). Neither the M7 straps, the two M7
# track patterns nor the abstract's bloated obstructions took M7 away. The
# top's global routes therefore run up to M8, and the detailed route sets
# M7 as its top layer again.
#
# The partitions' M6 supply stripes run across their full width, to the
# east and west edges of their outlines. The top's detailed route left 12
# shorts of top nets against those stripe ends at the lanes' edges (x
# 30.576, 163.829 and 175.824 um, run route-top-4), which sign-off's deck
# read as bends of M6 (M6.AUX.3, 8 markers at x 175.82 um, run
# signoff-top-2): the top's M6 keeps clear of a band of
# partition_m6_clearance um outside each partition's east and west edges.
set partition_m6_clearance 0.3

# Neither the band nor a partition leaves room for an M6 to M7 via, whose
# M6 pad would touch the band or the partition's M6 obstruction. The
# global router still counts M7 in the gcell column that holds a
# partition's east or west edge and drops its M6 to M7 vias there, and
# the detailed route left each such via as a short against the
# partition's M6 supply stripe and obstruction: all 47 markers at the
# lanes' edges in the sixth pass (12 vias on 8 nets, run signoff-top-5p).
# The top's M7 tracks are kept out of a strip from 0.1 um beyond the band
# to partition_m7_reach um inside each east and west edge, at least one
# gcell, except under the top's own M7 straps. Each keep-out covers one of
# the top's tracks only, since the top's abstract carries its block
# obstructions and the chip's M7 tracks must stay free. A global route of
# the sixth pass's database then put none of its M6 to M7 vias in such a
# column, against 82 gcells without the keep-outs (run edge-diag-1).
set partition_m7_reach 1.2

proc top_global_route_layers {} {
    global min_signal_layer min_clock_layer route_layer_adjustments
    set_routing_layers -signal $min_signal_layer-M8 -clock $min_clock_layer-M8
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set_global_routing_layer_adjustment M8 1.0
}

proc route_before_global {} {
    global dpl_max_displacement tie_high_cell tie_low_cell min_signal_layer min_clock_layer
    global partition_m6_clearance partition_m7_reach
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer M6]
    set die [$block getDieArea]
    set band [clk_dbu $partition_m6_clearance]
    set bands 0
    foreach inst [instances_of {ecmp_lane ecmp_maint}] {
        set box [$inst getBBox]
        foreach {x0 x1} [list [expr {[$box xMin] - $band}] [$box xMin] [$box xMax] [expr {[$box xMax] + $band}]] {
            set x0 [expr {max($x0, [$die xMin])}]
            set x1 [expr {min($x1, [$die xMax])}]
            if {$x1 > $x0} {
                odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
                incr bands
            }
        }
    }
    utl::info FLW 89 "$bands M6 bands kept clear beside the partitions' edges"

    # M7 keep-outs beside the partitions' edges
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set half [expr {[$m7 getWidth] / 2}]
    set tracks [[$block findTrackGrid $m7] getGridX]
    set straps {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m7} {
                    lappend straps [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set outside [clk_dbu [expr {$partition_m6_clearance + 0.1}]]
    set inside [clk_dbu $partition_m7_reach]
    set keepouts 0
    foreach inst [instances_of {ecmp_lane ecmp_maint}] {
        set box [$inst getBBox]
        foreach {x0 x1} [list [expr {[$box xMin] - $outside}] [expr {[$box xMin] + $inside}] \
            [expr {[$box xMax] - $inside}] [expr {[$box xMax] + $outside}]] {
            foreach x $tracks {
                if {$x < $x0 || $x > $x1 || $x - $half < [$die xMin] || $x + $half > [$die xMax]} {
                    continue
                }
                set free 1
                foreach strap $straps {
                    lassign $strap s0 s1
                    if {$x + $half > $s0 && $x - $half < $s1} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$box yMin] [expr {$x + $half}] [$box yMax]
                    incr keepouts
                }
            }
        }
    }
    utl::info FLW 88 "$keepouts M7 keep-outs beside the partitions' east and west edges"
    top_global_route_layers
    foreach cell [list $tie_high_cell $tie_low_cell] {
        repair_tie_fanout -separation 1.0 [join $cell /]
    }
    clk_corridors
    top_detour_buffers detour_route
    detailed_placement -max_displacement $dpl_max_displacement
    # The stage read the SDC before any parasitics, so its port budgets
    # took as their reference the register nearest a mean arrival of bare
    # cell delays. Read again on estimated parasitics, as the clock tree
    # stage and the ECO read it, the budgets that the hold repair below
    # works to are near sign-off's: the ECO read hold on the request inputs
    # 22.8 ps better than sign-off with the SDC read before its parasitics
    # (runs eco-top-2, signoff-top-1).
    estimate_parasitics -placement
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}

# The route stage follows the repair with an incremental global route of
# the nets that repair and legalization touched. Over the overflow that the
# top keeps in the west strip, that step ran 50 minutes on one thread
# without ending (run grt-top-8). The top therefore legalizes and routes
# every net again here, with the same 30-iteration limit as the first pass
# (10 minutes); the incremental step that follows then has no net to route.
# No detour buffers are added after the repair: with M7 free over the
# partitions they sent nets round the lane rows in three rounds of buffers,
# unrepaired, and left -1003.8 ps at res_next_hop[54] (run grt-top-16).
#
# The nets that this second route sends another way than the first are
# not repaired again: 38 pins were over the slew limit at the end of the
# stage (run grt-top-18), 19 of them on the clock trunk (see
# clock_trunk_step) and 15 the inputs of detour buffers on request feeds
# (up to 456 ps against 320), and 97 pins after detailed routing;
# the ECO's slew repair on them then took setup from -2.7 to -1258.0 ps
# (run eco-top-2). Slew and capacitance are therefore repaired once more
# on this route's parasitics, with a margin of 20%, and the repair routes
# the nets that it changes; the stage's incremental step legalizes the
# new buffers and routes what that moves.
proc route_after_repair {} {
    global dpl_max_displacement reports
    detailed_placement -max_displacement $dpl_max_displacement
    global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion_rerouted.rpt \
        -verbose -allow_congestion
    estimate_parasitics -global_routing
    repair_design -slew_margin 20 -cap_margin 20
}

# Each clock port's registers into groups, each behind a tap on the port's
# net; returns the tap nets for the tree builder.
proc cts_before_tree {} {
    global cts_options clk_groups clock_trunk_buffer clk_blocks_pins
    set clk_blocks_pins {}
    set block [ord::get_db_block]
    clk_corridors
    top_detour_buffers detour
    set clk_groups {}
    set tap_nets {}
    foreach port {core_clk ring_clk} {
        set net [[$block findBTerm $port] getNet]
        set items {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal]} {
                continue
            }
            if {![[$inst getMaster] isSequential]} {
                error "$port drives [$inst getName], which is neither a register nor a partition"
            }
            lassign [$iterm getAvgXY] found x y
            lappend items [list $iterm [clk_um $x] [clk_um $y]]
        }
        # Partition clock pins leave the net until the trunk is built, so
        # that the tree builder's net repair does not buffer them.
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                $iterm disconnect
                dict lappend clk_blocks_pins $port $iterm
            }
        }
        set index 0
        foreach group [clk_split $items] {
            set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            lassign [clk_clear_point $x $y] x y
            lassign [clk_buffer $clock_trunk_buffer $x $y $net ${port}_tap] tap tap_net
            foreach item $group {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $tap_net
            }
            lappend tap_nets [$tap_net getName]
            dict set clk_groups $port $index [list $tap [lmap item $group {lindex $item 0}] $x $y]
            utl::info FLW 80 [format "%s group %d: %d registers, tap at (%.1f, %.1f)" $port $index [llength $group] $x $y]
            incr index
        }
    }
    set cts_options [list -clk_nets $tap_nets]
}

# Removes the buffers that hang below a net, once the taps have left it
proc clk_strip {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
            clk_strip $out
        }
        utl::info FLW 86 "removed [$inst getName] from the clock's port net"
        odb::dbInst_destroy $inst
        if {$out ne "NULL" && ![llength [$out getITerms]] && ![llength [$out getBTerms]]} {
            odb::dbNet_destroy $out
        }
    }
}

# Insertion delay of a partition from its slow view
proc clk_insertion {master} {
    set file [open [block_view $master lib SS]]
    set text [read $file]
    close $file
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
        error "no max_clock_tree_path in the slow view of $master"
    }
    return $value
}

# Midpoint of the early and late arrival at SS, in ps
proc clk_midpoint {pin clock} {
    set times [dict get [clock_pin_arrivals $pin] [list $clock SS]]
    return [expr {([dict get $times min] + [dict get $times max]) / 2 * 1e12}]
}

# Mean arrival at SS of a target's registers, or of a partition pin plus
# the partition's insertion delay, in ps
proc clk_arrival {target pins} {
    global clk_groups
    lassign $target iterm place kind padding
    lassign $kind what port extra
    if {$what eq "group"} {
        set registers [lindex [dict get $clk_groups $port $extra] 1]
        set sum 0.0
        foreach register $registers {
            set sum [expr {$sum + [clk_midpoint [dict get $pins [[$register getInst] getName]/[[$register getMTerm] getName]] $port]}]
        }
        return [expr {$sum / [llength $registers]}]
    }
    return [expr {[clk_midpoint [dict get $pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $port] + $extra}]
}

# Whether most of a group's registers lie in the request regions
proc clk_in_request {registers} {
    set in_request 0
    foreach register $registers {
        set group [[$register getInst] getGroup]
        if {$group ne "NULL" && [string match request_* [$group getName]]} {
            incr in_request
        }
    }
    return [expr {2 * $in_request > [llength $registers]}]
}

proc cts_after_tree {} {
    global clk_groups clk_corridor_x clk_corridor_y clock_trunk_buffer clock_trunk_step
    global plan_margin plan_strip_width
    global clk_blocks_pins
    global clock_pad_buffer clock_pad_rounds dpl_max_displacement clock_request_lead
    set block [ord::get_db_block]

    # Targets of each clock: {iterm kind extra}, where a tap's group is
    # judged by its registers and a partition pin by itself plus the
    # partition's insertion delay
    set targets {}
    foreach port {core_clk ring_clk} {
        set bterm [$block findBTerm $port]
        set net [$bterm getNet]
        set box [$bterm getBBox]
        set source [list [clk_um [expr {([$box xMin] + [$box xMax]) / 2}]] [clk_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set ends {}
        dict for {index group} [dict get $clk_groups $port] {
            lassign $group tap registers x y
            set iterm [$tap findITerm A]
            $iterm disconnect
            lappend ends [list $iterm [list $x $y] [list group $port $index]]
        }
        # The tree builder's net repair may have buffered the port's net
        # to the taps: those buffers go.
        clk_strip $net
        set blocks [expr {[dict exists $clk_blocks_pins $port] ? [dict get $clk_blocks_pins $port] : {}}]
        foreach iterm $blocks {
            lassign [$iterm getAvgXY] found x y
            set master [[$iterm getInst] getMaster]
            lappend ends [list $iterm [list [clk_um $x] [clk_um $y]] [list block $port [clk_insertion [$master getName]]]]
        }

        # The core clock runs to a hub point at the crossing of the column
        # channel and channel B first.
        set from $net
        set origin $source
        if {$port eq "core_clk"} {
            set hub [list [lindex $clk_corridor_x 1] [lindex $clk_corridor_y 1]]
            set path [clk_path $source $hub]
            set points [clk_points $path 2.0 $clock_trunk_step]
            # The root ends in a buffer at the hub, which drives the
            # branches' first buffers: a root buffer that would stand
            # within half a step of the hub stands at the hub instead. With
            # that buffer left out altogether, the root's last buffer drove
            # 67 um of wire to ten loads, a 77.5 ps stage at SS (run
            # cts-top-17).
            set last [lindex $points end]
            if {[llength $points] > 1 && [clk_path_length [list $last $hub]] < $clock_trunk_step / 2} {
                set points [lrange $points 0 end-1]
            }
            lappend points $hub
            set root_first {}
            foreach point $points {
                lassign [clk_buffer $clock_trunk_buffer {*}$point $from ${port}_root] inst from
                if {![llength $root_first]} {
                    set root_first [list $point $from]
                }
            }
            set origin $hub
        }
        # Branches share their buffers as far as their paths run together,
        # so that the trunk is a tree. A partition pin gets a buffer of its
        # own at its end, and its delay buffers go ahead of that one.
        set shared {}
        foreach end $ends {
            lassign $end iterm place kind
            set path [clk_path $origin $place]
            set driver $from
            # The west strip's groups branch off the root's first buffer,
            # beside the pin, rather than at the hub. Fed through the hub,
            # up to about 400 um of trunk, they were the latest targets
            # once the lanes' pins faced the hub, and with the request
            # regions' lead they set the padding's goal at 585.9 ps (run
            # grt-top-28); from the pin the goal was 538.9 ps, set by the
            # maintenance partition (run clk-exp-1).
            if {$port eq "core_clk" && [lindex $kind 0] eq "group"
                && [lindex $place 0] < $plan_margin + $plan_strip_width} {
                set path [clk_path [lindex $root_first 0] $place]
                set driver [lindex $root_first 1]
            }
            foreach point [clk_points $path 2.0 $clock_trunk_step] {
                set key [list [format %.1f [lindex $point 0]] [format %.1f [lindex $point 1]] [$driver getName]]
                if {[dict exists $shared $key]} {
                    set driver [dict get $shared $key]
                    continue
                }
                lassign [clk_buffer $clock_trunk_buffer {*}$point $driver ${port}_trunk] inst driver
                dict set shared $key $driver
            }
            set padding $iterm
            if {[lindex $kind 0] eq "block"} {
                lassign [clk_buffer $clock_trunk_buffer {*}$place $driver ${port}_end] inst driver
                set padding [$inst findITerm A]
            }
            $iterm connect $driver
            lappend targets [list $iterm $place $kind $padding]
        }
    }
    detailed_placement -max_displacement $dpl_max_displacement

    # Padding rounds
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set pins {}
    foreach pin [sta::all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        dict set pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
    }
    # The padding was balanced on placement estimates, and on routed wires
    # the trunk and its padding arrived 29.5 to 49.1 ps later than planned,
    # by branch (run grt-diag-3). Each target's arrival is therefore read
    # once on a global route of the whole design as well, and the rounds
    # below balance the placement estimate plus that difference.
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set placed {}
    foreach target $targets {
        dict set placed [lindex $target 3] [clk_arrival $target $pins]
    }
    top_global_route_layers
    global_route -congestion_iterations 10 -allow_congestion
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    set offsets {}
    foreach target $targets {
        lassign $target iterm place kind padding
        set offset [expr {[clk_arrival $target $pins] - [dict get $placed $padding]}]
        dict set offsets $padding $offset
        utl::info FLW 96 [format "%s %s %s at (%.1f, %.1f): %+.1f ps on the global route" \
            [lindex $kind 1] [lindex $kind 0] [lindex $kind 2] {*}$place $offset]
    }

    # The first round pads nine tenths of each branch's shortfall, later
    # rounds all of it, at the delay that a pad buffer gave in the round
    # before.
    set pad_delay 18.0
    set padded {}
    set goal {}
    for {set round 1} {$round <= $clock_pad_rounds} {incr round} {
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set values {}
        foreach target $targets {
            lassign $target iterm place kind padding
            lassign $kind what port extra
            set value [expr {[clk_arrival $target $pins] + [dict get $offsets $padding]}]
            # A group of the request regions is clocked early by
            # clock_request_lead: it is padded as if it arrived that much
            # later.
            if {$what eq "group" && [clk_in_request [lindex [dict get $clk_groups $port $extra] 1]]} {
                set value [expr {$value + $clock_request_lead}]
            }
            dict lappend values $port [list $padding $value $kind]
            if {$round == 1} {
                utl::info FLW 85 [format "%s %s %s at (%.1f, %.1f): %.1f ps" $port $what $extra {*}$place $value]
            }
        }
        set gains {}
        foreach entry $padded {
            lassign $entry iterm before count
            foreach v [concat {*}[dict values $values]] {
                if {[lindex $v 0] eq $iterm} {
                    lappend gains [expr {([lindex $v 1] - $before) / $count}]
                }
            }
        }
        if {[llength $gains]} {
            set pad_delay [lindex [lsort -real $gains] [expr {[llength $gains] / 2}]]
            utl::info FLW 84 [format "a delay buffer gives %.1f ps" $pad_delay]
        }
        set padded {}
        set added 0
        dict for {port list} $values {
            set latest [tcl::mathfunc::max {*}[lmap v $list {lindex $v 1}]]
            set earliest [tcl::mathfunc::min {*}[lmap v $list {lindex $v 1}]]
            # The goal is the latest arrival of the first round; later
            # rounds pad toward it only.
            if {$round == 1} {
                dict set goal $port $latest
            }
            set latest [dict get $goal $port]
            set share [expr {$round == 1 ? 0.9 : 1.0}]
            utl::info FLW 82 [format "%s round %d: register arrivals %.1f to %.1f ps" $port $round $earliest $latest]
            foreach v $list {
                lassign $v iterm value kind
                set count [expr {int($share * ($latest - $value) / $pad_delay + 0.5)}]
                if {$count} {
                    lappend padded [list $iterm $value $count]
                }
                for {set i 0} {$i < $count} {incr i} {
                    lassign [$iterm getAvgXY] found x y
                    set net [$iterm getNet]
                    $iterm disconnect
                    lassign [clk_buffer $clock_pad_buffer [clk_um $x] [clk_um $y] $net ${port}_pad] inst out
                    $iterm connect $out
                    incr added
                }
            }
        }
        if {!$added} {
            break
        }
        detailed_placement -max_displacement $dpl_max_displacement
        utl::info FLW 83 "round $round: $added delay buffers added"
    }
    # The clock tree stage reads the SDC again after this, and its port
    # budgets take as their reference the register nearest the mean clock
    # arrival at that moment: with parasitics estimated, as sign-off reads
    # the SDC after its SPEF, rather than with none.
    estimate_parasitics -placement
}

# --------------------------------------------------------------- hold repair

# Each of the top's register groups hangs about 550 ps below its clock
# port at SS, so a path between two groups carries the early and late
# derates over most of that latency, and an input port's data may change
# at the registers' mean clock arrival. Hold repair at the clock tree
# found 4119 endpoints short (worst -90 ps at the request input registers)
# and stopped at the resizer's default limit of buffers, a fifth of the
# instances (run cts-top-2). The top's limit is four fifths, with which
# hold was repaired to the 15 ps margin (run cts-top-4).
#
# The repair took 14,601 buffers (BUFx2, RVT) on the top's placed
# database (run cts-top-4), and 15,716 in the flow (run cts-top-5), 13,800
# of them in the west strip beside the request registers, where global
# route then overflowed and had not converged after 22 of its 100 extra
# iterations (run grt-top-1). Each request input needs about 85 ps at SS:
# its data may change at the early arrival of the registers' mean
# reference, while its register's late arrival is about 95 ps after that
# (the 5% derates over some 550 ps of tree, and the groups' spread). The
# top's hold margin is therefore 5 ps at every repair (the later
# -hold_margin wins over the stage's own), which saves about one buffer
# on each of the 4200 short endpoints.
set hold_repair_options {-max_buffer_percent 80 -hold_margin 5}

# The platform's dont-use list bars every *xp* cell, and with them the
# kit's hold buffers HB1xp67 to HB4xp67, so the top's hold repairs took
# BUFx2 (RVT): 10,155 of them in run grt-top-17, 6,748 in one 10 um column
# of the west strip, where the detailed route then did not converge (run
# route-top-2). On the kit's RVT Liberty, driving a BUFx2 from a BUFx2,
# HB4xp67 gives 43.1 ps at FF and 96.3 ps at SS for an area of 0.102 um2,
# BUFx2 12.8 ps and 28.0 ps for 0.073 um2. The resizer takes for hold the
# buffer of the least leaky flavour with the most delay per area, which
# with the hold buffers free is HB4xp67 (RVT). The top frees them for its
# hold repairs only; slew and setup repair keep the platform's list.
set ::top_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# (Synthesis reads this file too, in Yosys, which has no repair_timing.)
if {[llength [info commands repair_timing]] && ![llength [info commands repair_timing_platform]]} {
    rename repair_timing repair_timing_platform
    proc repair_timing {args} {
        if {"-hold" ni $args} {
            return [uplevel 1 [list repair_timing_platform {*}$args]]
        }
        unset_dont_use $::top_hold_cells
        try {
            uplevel 1 [list repair_timing_platform {*}$args]
        } finally {
            set_dont_use $::top_hold_cells
        }
    }
}

# --------------------------------------------------------------- partition outputs

# Flat timing of the sixth pass read hold -5.7 ps at SS and -3.3 ps at FF
# from lane result registers into u_result (run flat-4), where the top on
# the lanes' timing views read +4.1 ps or better after its ECO (run
# eco-top-5), so the views read such paths at least 9.8 ps short of flat
# timing. Registers that a partition output feeds get this much more hold
# uncertainty in every stage of the flow; sign-off reads the SDC as it is.
set partition_hold_extra 15.0

# Not every stage sources plan.tcl, so the partitions are found here.
proc partition_instances {} {
    set found {}
    if {[ord::get_db_block] eq "NULL"} {
        return $found
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in {ecmp_lane ecmp_maint}} {
            lappend found $inst
        }
    }
    return $found
}

proc partition_output_clock_pins {} {
    set outputs {}
    foreach inst [partition_instances] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs {*}[get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set clock_pins {}
    foreach pin [sta::get_fanout -from $outputs -endpoints_only -flat] {
        lappend clock_pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    }
    return [lsort -unique $clock_pins]
}

if {[llength [info commands read_constraints]] && ![llength [info commands read_constraints_platform]]} {
    rename read_constraints read_constraints_platform
    proc read_constraints {sdc} {
        read_constraints_platform $sdc
        if {![llength [partition_instances]]} {
            return
        }
        # A pin's uncertainty replaces its clock's, so the clock's is added.
        set file [open $sdc]
        set text [read $file]
        close $file
        if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks core_clk\]} $text -> base]} {
            error "$sdc gives core_clk no hold uncertainty"
        }
        set pins [partition_output_clock_pins]
        set_clock_uncertainty -hold [expr {$base + $::partition_hold_extra}] $pins
        utl::info FLW 95 [format "%d registers fed by partition outputs get %.1f ps more hold uncertainty" \
            [llength $pins] $::partition_hold_extra]
    }
}

# --------------------------------------------------------------- legalization

# 145 of the 176 markers that the top's detailed route left (run
# route-top-3) lay at x 11 to 15.5 um, y 136 to 148 um of the west strip:
# end-of-line keep-outs, shorts and spacing on M2 and M3 between signal
# wires at the pins, 18 of them against the power vias of the M5 strap at
# x 11.64 um. In x 10 to 20 um, y 130 to 160 um, 988 logic cells, 283 hold
# buffers and 201 input buffers stood abutted at 57% of the area: the
# pins, not the area, were too dense. Every legalization of the top therefore keeps one free site
# to the right of each cell, which on the clock tree's database moved
# cells 0.3 um on average (6.1 um at most) for 1% of wire length, and
# left the fillers and check_placement clean. The partitions keep their
# cells abutted.
if {[llength [info commands detailed_placement]] && ![llength [info commands detailed_placement_platform]]} {
    rename detailed_placement detailed_placement_platform
    proc detailed_placement {args} {
        set_placement_padding -global -right 1
        return [uplevel 1 [list detailed_placement_platform {*}$args]]
    }
}

# Sign-off's size check counts the synthesized netlist's logic cells,
# buffers aside.
