# ==========================================================================
# check_floorplan.tcl -- placed or final level against floorplan and scan targets
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set stage     $::env(STAGE)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl

read_views SS $hard_blocks
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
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

# --------------------------------------------------------------- targets

# Utilization in percent, the top routing and supply layer, pin sides and
# macro orientations, as the specification and the plan give them. A
# macro is named by its master or by a pattern of its instance name.
set targets {
    ecmp_lane {
        utilization 54
        layer       M6
        pins        {req_* west core_clk south * north}
        orient      {fakeram_256x128 R0}
    }
    ecmp_maint {
        utilization 53
        layer       M6
        pins        {link_* west * south}
        orient      {fakeram_256x128 R0 *u_live* R0 *u_state* MX}
    }
    ecmp_top {
        utilization {}
        layer       M7
        pins        {req_* west core_clk west core_rst_n west res_* east link_* north
                     ring_* south scan_* south test_mode south}
        orient      {u_lane0 R0 u_lane1 R0 u_lane2 MX u_lane3 MX u_maint R0}
    }
}
set target [dict get $targets $level]

# At placement the repair and clock buffers of later stages are still
# missing, so utilization may lie up to this many points under its target.
# The final database (CHECK_FINAL=1) is held to half a point either side.
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
set utilization_margin [expr {$final ? 0.5 : 8}]
set channel_limit      12.0
set aspect_target      1.5
set die_area_limit     125000.0

# A pin moved by hand shows that the pin-side check fails.
if {[info exists ::env(CHECK_MOVE_PIN)]} {
    set middle [expr {[um [[$block getDieArea] xMax]] / 2}]
    place_pin -pin_name $::env(CHECK_MOVE_PIN) -layer M5 -location [list $middle 0] \
        -pin_size {0.024 0.5} -force_to_die_boundary
    puts "moved $::env(CHECK_MOVE_PIN) to the middle of the south edge"
}

# --------------------------------------------------------------- settings

if {[dict get $target utilization] ne ""} {
    set planned [expr {round($core_utilization * 100)}]
    if {$planned != [dict get $target utilization]} {
        fail "settings plan $planned% utilization, target [dict get $target utilization]%"
    }
}
if {$pdn_pin_layer ne [dict get $target layer]} {
    fail "supply pins planned on $pdn_pin_layer, target [dict get $target layer]"
}
if {$plan_channel_width > $channel_limit} {
    fail "channel width $plan_channel_width um over $channel_limit um"
}
if {$plan_aspect != $aspect_target} {
    fail "outline aspect $plan_aspect, target $aspect_target"
}

# --------------------------------------------------------------- utilization

set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Filler cells only close the rows of a routed level.
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {[dict get $target utilization] ne ""} {
    set goal [dict get $target utilization]
    if {$utilization > $goal + 0.5 || $utilization < $goal - $utilization_margin} {
        fail [format "utilization %.1f%% outside %d%% less %.1f points" $utilization $goal $utilization_margin]
    }
}

# --------------------------------------------------------------- keep-outs

# No cell in a macro's halo, and every SRAM's pin channel free of macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    set b [$inst getBBox]
    foreach macro $macros {
        set a [$macro getBBox]
        if {[$a xMin] - $halo_x < [$b xMax] && [$b xMin] < [$a xMax] + $halo_x &&
            [$a yMin] - $halo_y < [$b yMax] && [$b yMin] < [$a yMax] + $halo_y} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}
set channel [expr {round(($level eq "ecmp_maint" ? $plan_maint_channel : $plan_lane_channel) * $dbu)}]
foreach sram $macros {
    if {[[$sram getMaster] getName] ni $ram_masters} {
        continue
    }
    set a [$sram getBBox]
    if {[$a xMin] - $channel < [$core xMin]} {
        fail "pin channel of [$sram getName] leaves the core"
    }
    foreach other $macros {
        set b [$other getBBox]
        if {$other ne $sram && [$b xMax] > [$a xMin] - $channel && [$b xMin] < [$a xMin] &&
            [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax]} {
            fail "[$other getName] stands in the pin channel of [$sram getName]"
        }
    }
}

# --------------------------------------------------------------- macro orientation

dict for {name orient} [dict get $target orient] {
    set found 0
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq $name || [string match $name [$macro getName]]} {
            incr found
            if {[$macro getOrient] ne $orient} {
                fail "[$macro getName] is [$macro getOrient], planned $orient"
            }
        }
    }
    if {!$found} {
        fail "no macro $name"
    }
}

# --------------------------------------------------------------- outline and channels

if {$level eq "ecmp_top"} {
    set die [$block getDieArea]
    set ratio [expr {double([$die dy]) / [$die dx]}]
    if {abs($ratio - $aspect_target) > 0.005} {
        fail [format "outline ratio %.3f, target %.1f" $ratio $aspect_target]
    }
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    if {$die_area > $die_area_limit} {
        fail [format "die area %.0f um2, limit %.0f um2" $die_area $die_area_limit]
    }
    foreach first $macros {
        set a [$first getBBox]
        set east {}
        set north {}
        foreach second $macros {
            set b [$second getBBox]
            if {$first eq $second} {
                continue
            }
            if {[$b xMin] >= [$a xMax] && [$b yMin] < [$a yMax] && [$a yMin] < [$b yMax]} {
                lappend east [um [expr {[$b xMin] - [$a xMax]}]]
            }
            if {[$b yMin] >= [$a yMax] && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]} {
                lappend north [um [expr {[$b yMin] - [$a yMax]}]]
            }
        }
        foreach gaps [list $east $north] {
            if {[llength $gaps] && [tcl::mathfunc::min {*}$gaps] > $channel_limit} {
                fail [format "channel of %.3f um next to %s" [tcl::mathfunc::min {*}$gaps] [$first getName]]
            }
        }
    }
}

# --------------------------------------------------------------- pin sides

set die [$block getDieArea]
set outer_failures 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern planned} [dict get $target pins] {
        if {[string match $pattern $name]} {
            set side $planned
            break
        }
    }
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        if {[$box xMin] <= [$die xMin]} {
            set actual west
        } elseif {[$box xMax] >= [$die xMax]} {
            set actual east
        } elseif {[$box yMax] >= [$die yMax]} {
            set actual north
        } elseif {[$box yMin] <= [$die yMin]} {
            set actual south
        } else {
            set actual inside
        }
        if {$side ne "" && $actual ne $side} {
            fail "pin $name is on the $actual edge, planned $side"
        }
        if {$level eq "ecmp_lane" && [string match req_* $name] && [$box yMin] < [$die yMax] / 2} {
            incr outer_failures
        }
    }
}
if {$outer_failures} {
    fail "$outer_failures request pins lie in the half away from the outer edge"
}

# --------------------------------------------------------------- routing layers

set tech [[ord::get_db] getTech]
set top_layer [[$tech findLayer [dict get $target layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_layer} {
                fail "pin [$bterm getName] on [$layer getName], above [dict get $target layer]"
            }
        }
    }
}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "no $net pin"
        continue
    }
    set layers {}
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            lappend layers [[$shape getTechLayer] getName]
        }
    }
    if {[lsort -unique $layers] ne [list $pdn_pin_layer]} {
        fail "$net pins on [lsort -unique $layers], planned $pdn_pin_layer"
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [$shape getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_layer} {
                fail "[$net getName] has a supply wire on [$layer getName]"
                break
            }
        }
    }
}

# The chip owns every third M7 track over the top, so none of them may be
# a track of the top or carry its wires.
if {$level eq "ecmp_top"} {
    set m7 [$tech findLayer M7]
    set pitch [expr {round($m7_pitch * $dbu)}]
    set first [expr {round(0.016 * $dbu)}]
    set grid [$block findTrackGrid $m7]
    foreach x [$grid getGridX] {
        if {($x - $first) % (3 * $pitch) == 0} {
            fail "M7 track at [um $x] um belongs to the chip"
            break
        }
    }
    set half [expr {$pitch / 2}]
    foreach net [$block getNets] {
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $m7} {
                    continue
                }
                set left  [expr {int(ceil(double([$shape xMin] - $first - $half) / (3 * $pitch)))}]
                set right [expr {int(floor(double([$shape xMax] - $first + $half) / (3 * $pitch)))}]
                if {$left <= $right} {
                    fail "[$net getName] has an M7 wire over the chip's track at [um [expr {$first + 3 * $pitch * $left}]] um"
                    break
                }
            }
        }
    }
}

# --------------------------------------------------------------- scan chains

set plain 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            incr plain
        }
    }
}
if {$plain} {
    fail "$plain flops are not scan flops"
}

# Scan inputs and ports that a net reaches, through the buffers and
# inverters that repair puts on it
proc chain_successors {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend inputs $inst
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return [list $inputs $ports]
}

set chained {}
if {$stage ne "2_floorplan" && $stage ne "3_pdn"} {
    dict for {clock ports} $scan_chains {
        foreach {scan_in scan_out} $ports {
            set net [[$block findBTerm $scan_in] getNet]
            set length 0
            while 1 {
                lassign [chain_successors $net] next reached
                if {$scan_out in $reached && ![llength $next]} {
                    break
                }
                if {[llength $next] != 1} {
                    fail "chain $scan_in breaks after $length flops ([llength $next] scan inputs follow)"
                    break
                }
                set flop [lindex $next 0]
                if {[dict exists $chained [$flop getName]]} {
                    fail "chain $scan_in loops at [$flop getName]"
                    break
                }
                dict set chained [$flop getName] 1
                if {[clock_root [$flop findITerm CLK]] ne $clock} {
                    fail "chain $scan_in on $clock holds [$flop getName] of another clock"
                }
                foreach pattern $scan_exclude {
                    if {[string match $pattern [$flop getName]]} {
                        fail "chain $scan_in holds the synchronizer flop [$flop getName]"
                    }
                }
                incr length
                set net [[$flop findITerm QN] getNet]
            }
            puts "chain $scan_in to $scan_out on $clock: $length flops"
        }
    }
    set loose 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
            incr loose
        }
    }
    if {$loose} {
        fail "$loose scan flops are in no chain"
    }
}

# --------------------------------------------------------------- verdict

if {$failures} {
    puts "check_floorplan: $level $stage FAILED with $failures faults"
    exit 1
}
puts "check_floorplan: $level $stage passed"
