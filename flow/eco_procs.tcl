# ==========================================================================
# eco_procs.tcl -- queries and cell changes shared by the ECO and the mend
# ==========================================================================

# The caller sets eco_corners (the corners that the session times) and
# dont_use_cells.

# Worst slack of a check over the corners, in ps
proc worst {side} {
    global eco_corners
    set least 1e9
    foreach corner $eco_corners {
        set slack [worst_path_slack $side $corner]
        if {$slack ne "none"} {
            set least [expr {min($least, $slack)}]
        }
    }
    return $least
}

# Each net's pins with their cells and places, to find the nets that the
# ECO touched: a resized cell's pins have other shapes.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
            {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [list [$bterm getName]]
    }
    return [lsort $pins]
}

# Signal nets that have a pin over its slew or capacitance limit at any
# corner, by name
proc over_limit_nets {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set violators [utl::redirectStringEnd]
    set nets {}
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}

proc over_limit_drivers {} {
    set drivers {}
    dict for {name net} [over_limit_nets] {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver ne ""} {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    return [lsort -unique $drivers]
}

# Drive strength in a cell name (x2, x1p5, xp67), or -1
proc drive_strength {name} {
    if {![regexp {x(\d*)(p(\d+))?f?_ASAP7} $name -> whole fraction digits]} {
        return -1
    }
    return [expr {($whole eq "" ? 0 : $whole) + ($digits eq "" ? 0 : double("0.$digits"))}]
}

# Swaps a cell for the next stronger one of the same function and flavour
# that is not barred
proc upsize_cell {name} {
    global dont_use_cells
    set cell [get_cells $name]
    set master [get_name [get_lib_cells -of_objects $cell]]
    set flavour [lindex [split $master _] end]
    set strength [drive_strength $master]
    set best ""
    # Cells of one family differ only in the drive strength of their names
    # (BUFx2, BUFx4, BUFx4f), and share their pins.
    set family [regsub {x\d*(p\d+)?f?_ASAP7_75t_[A-Z]+$} $master ""]
    set candidates {}
    foreach candidate [get_lib_cells -quiet */${family}x*_$flavour] {
        lappend candidates [get_name $candidate]
    }
    foreach candidate_name [lsort -unique $candidates] {
        if {[regsub {x\d*(p\d+)?f?_ASAP7_75t_[A-Z]+$} $candidate_name ""] ne $family} {
            continue
        }
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $candidate_name]} {
                set barred 1
            }
        }
        set candidate_strength [drive_strength $candidate_name]
        if {$barred || [lindex [split $candidate_name _] end] ne $flavour || $candidate_strength <= $strength} {
            continue
        }
        if {$best eq "" || $candidate_strength < [drive_strength $best]} {
            set best $candidate_name
        }
    }
    if {$best eq ""} {
        return 0
    }
    replace_cell $name $best
    utl::info FLW 98 "$name sized up from $master to $best"
    return 1
}

# Gives each net a strong driver: a buffer becomes the strongest buffer of
# its flavour, and any other driver gets that buffer beside it, named
# PREFIX_N. Returns the names of the nets so changed.
proc drive_hard {nets prefix} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set index 0
    set changed {}
    dict for {name net} $nets {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            utl::warn FLW 105 "$name has no driving pin; left as it is"
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
            utl::warn FLW 105 "$name is driven by $master, of no known flavour; left as it is"
            continue
        }
        set strong BUFx16f_ASAP7_75t_$flavour
        if {[regexp {^BUF} $master]} {
            if {$master eq $strong} {
                utl::warn FLW 105 "$name is driven by $strong already; left as it is"
                continue
            }
            replace_cell $cell $strong
        } else {
            lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
            insert_buffer -buffer_cell $strong -net $net -buffer_name ${prefix}_$index \
                -net_name ${prefix}_${index}_net \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
            incr index
        }
        lappend changed $name
        utl::info FLW 106 "$name driven by $strong from [get_full_name $cell] ($master)"
    }
    return $changed
}

# The pins of every net (net_pins) and the master of every instance, by
# name, before a change
proc pins_by_net {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        dict set pins [$net getName] [net_pins $net]
    }
    return $pins
}
proc masters_by_inst {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalizes new, resized and moved cells with every other cell locked
proc legalize_changed {masters moved} {
    global dpl_max_displacement
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED" && $name ni $moved} {
            $inst setPlacementStatus LOCKED
            lappend statuses $inst
        }
    }
    detailed_placement -max_displacement $dpl_max_displacement
    foreach inst $statuses {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Tears up the wires of every signal net whose pins changed or moved since
# the snapshot; returns how many
proc tear_up_changed {before} {
    set touched 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
            continue
        }
        if {[$net isSpecial]} {
            continue
        }
        incr touched
        utl::info FLW 74 "routed again: $name"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    return $touched
}

# Wire parasitics, barred cells and routing layers of an ECO session on a
# routed database. The global router takes its top layer as blocked
# wherever a hardened block obstructs the layer below, so at a level with
# hardened blocks (the top) the ECO's global route runs one layer higher,
# with that layer's capacity taken away, as the level's own global route
# does. With M7 as its top layer, the top's first ECO sent the nets that
# it routed again into lane 1 round the partitions, and setup at SS fell
# from -2.7 to -677.5 ps (run eco-top-1). The detailed route keeps the
# level's top layer. Sets eco_global_top_layer.
proc eco_session_setup {} {
    global platform_dir dont_use_cells route_top_layer hard_blocks min_signal_layer min_clock_layer
    global route_layer_adjustments eco_global_top_layer
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
    set eco_global_top_layer $route_top_layer
    if {[llength $hard_blocks]} {
        set tech [[ord::get_db] getTech]
        set above [[[$tech findLayer $route_top_layer] getUpperLayer] getUpperLayer]
        set eco_global_top_layer [$above getName]
    }
    set_routing_layers -signal $min_signal_layer-$eco_global_top_layer -clock $min_clock_layer-$eco_global_top_layer
    foreach {layer adjustment} $route_layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {$eco_global_top_layer ne $route_top_layer} {
        set_global_routing_layer_adjustment $eco_global_top_layer 1.0
    }
}
