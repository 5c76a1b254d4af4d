# ==========================================================================
# check_channels.tcl -- top's channel cuts against their routable tracks
# ==========================================================================

set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/ecmp_top.tcl

read_views SS $hard_blocks
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# --------------------------------------------------------------- settings

# Share of a layer's tracks that a cut may use, as plan section 9.4 counts
# them; M2 in the south band holds the band's own cells' pins. A scale
# below 1 (CHECK_CAPACITY_SCALE) shrinks every cut, so the check must fail.
set routable      0.8
set band_m2       0.5
set scale         [expr {[info exists ::env(CHECK_CAPACITY_SCALE)] ? $::env(CHECK_CAPACITY_SCALE) : 1.0}]
set cut_layers    {horizontal {M2 M4 M6} vertical {M3 M5 M7}}

# --------------------------------------------------------------- cuts

proc named {name} {
    foreach inst [instances_of {ecmp_lane ecmp_maint}] {
        if {[$inst getName] eq $name} {
            set box [$inst getBBox]
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "no partition $name"
}
lassign [named u_lane0] l0x0 l0y0 l0x1 l0y1
lassign [named u_lane1] l1x0 l1y0 l1x1 l1y1
lassign [named u_lane2] l2x0 l2y0 l2x1 l2y1
lassign [named u_lane3] l3x0 l3y0 l3x1 l3y1
lassign [named u_maint] mx0 my0 mx1 my1
set core [$block getCoreArea]
set step [expr {round(1.0 * $dbu)}]

# Each cut is a line across a channel: {name direction fixed low high}.
# A vertical line (direction vertical) is crossed by nets that run east
# and west on the horizontal layers, a horizontal one by nets that run
# north and south.
set cuts [list \
    [list "channel A, west of the column"  vertical   [expr {$l0x1 - $step}] $l0y1 $my0] \
    [list "channel A, east of the column"  vertical   [expr {$l1x0 + $step}] $l1y1 $my0] \
    [list "channel B, west of the column"  vertical   [expr {$l0x1 - $step}] $l2y1 $l0y0] \
    [list "channel B, east of the column"  vertical   [expr {$l1x0 + $step}] $l3y1 $l1y0] \
    [list "column channel, north end"      horizontal [expr {$l1y1 - $step}] $l0x1 $l1x0] \
    [list "column channel, south end"      horizontal [expr {$l3y0 + $step}] $l2x1 $l3x0] \
    [list "south band, west of the column" vertical   [expr {$l2x1 - $step}] [$core yMin] $l2y0] \
    [list "south band, east of the column" vertical   [expr {$l3x0 + $step}] [$core yMin] $l3y0]]

# Tracks of a layer that cross a cut line between low and high
proc tracks_across {layer_name low high} {
    global block tech
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set direction [[$tech findLayer $layer_name] getDirection]
    set coordinates [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set count 0
    foreach coordinate $coordinates {
        if {$coordinate > $low && $coordinate < $high} {
            incr count
        }
    }
    return $count
}

# --------------------------------------------------------------- counts

# A net crosses a cut where one of its global route guides spans the line
# inside the cut.
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set index 0
    foreach cut $cuts {
        lassign $cut name direction fixed low high
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {$direction eq "vertical"} {
                set across [expr {[$box xMin] < $fixed && [$box xMax] > $fixed && [$box yMax] > $low && [$box yMin] < $high}]
            } else {
                set across [expr {[$box yMin] < $fixed && [$box yMax] > $fixed && [$box xMax] > $low && [$box xMin] < $high}]
            }
            if {$across} {
                dict incr crossing $index
                break
            }
        }
        incr index
    }
}
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$guided} {
    fail "the database holds no global route guides"
}

puts [format "%-34s %8s %8s %8s %6s" cut width nets routable use]
set index 0
foreach cut $cuts {
    lassign $cut name direction fixed low high
    set layers [dict get $cut_layers [expr {$direction eq "vertical" ? "horizontal" : "vertical"}]]
    set capacity 0.0
    foreach layer $layers {
        set share [expr {$layer eq "M2" && [string match "south band*" $name] ? $band_m2 : $routable}]
        set capacity [expr {$capacity + $share * [tracks_across $layer $low $high]}]
    }
    set capacity [expr {int($capacity * $scale)}]
    set nets [expr {[dict exists $crossing $index] ? [dict get $crossing $index] : 0}]
    set use [expr {$capacity ? 100.0 * $nets / $capacity : 1e9}]
    puts [format "%-34s %8.2f %8d %8d %5.0f%%" $name [um [expr {$high - $low}]] $nets $capacity $use]
    if {$nets > $capacity} {
        fail [format "%s: %d nets against %d routable tracks" $name $nets $capacity]
    }
    incr index
}

if {$failures} {
    puts "check_channels: FAILED with $failures faults"
    exit 1
}
puts "check_channels: PASS"
