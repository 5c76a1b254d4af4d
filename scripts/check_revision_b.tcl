# ==========================================================================
# check_revision_b.tcl -- revision B top against its ECO limits
# ==========================================================================

# BASE_DB is the routed revision A top and ECO_DB the revision B one. The
# ECO may add, move or remove at most 5% of the top's own instances
# (fillers and taps aside), leaves the partitions where they are and
# puts every result pin on the north edge of the north-east region.

set share_limit 5.0

proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}
set base [load $::env(BASE_DB)]
set eco  [load $::env(ECO_DB)]
set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# Instances by name with master, origin and orientation
proc instances {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            continue
        }
        dict set found [$inst getName] [list [$master getName] {*}[$inst getOrigin] [$inst getOrient]]
    }
    return $found
}
set before [instances $base]
set after  [instances $eco]

# --------------------------------------------------------------- instance changes

set added 0
set removed 0
set moved 0
set resized 0
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    set old [dict get $before $name]
    if {[lrange $old 1 end] ne [lrange $entry 1 end]} {
        incr moved
    }
    if {[lindex $old 0] ne [lindex $entry 0]} {
        incr resized
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
set count [dict size $before]
set share [expr {100.0 * ($added + $moved + $removed) / $count}]
puts [format "instances %d: %d added, %d moved, %d removed, %d resized; %.2f%% changed (limit %.1f%%)" \
    $count $added $moved $removed $resized $share $share_limit]
if {$share > $share_limit} {
    fail [format "%.2f%% of the top's instances added, moved or removed, over %.1f%%" $share $share_limit]
}

# --------------------------------------------------------------- partitions

foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set other [$eco findInst $name]
    if {$other eq "NULL"} {
        fail "partition $name is missing"
    } elseif {[$other getOrigin] ne [$inst getOrigin] || [$other getOrient] ne [$inst getOrient]
        || [[$other getMaster] getName] ne [[$inst getMaster] getName]} {
        fail "partition $name has moved or changed"
    }
}

# --------------------------------------------------------------- result pins

# East half of the north edge, and above the north-east region, east of
# the maintenance partition
set die [$eco getDieArea]
set west [expr {([$die xMin] + [$die xMax]) / 2}]
foreach inst [$eco getInsts] {
    if {[[$inst getMaster] getName] eq "ecmp_maint"} {
        set west [expr {max($west, [[$inst getBBox] xMax])}]
    }
}
set pins 0
foreach bterm [$eco getBTerms] {
    if {![string match res_* [$bterm getName]]} {
        continue
    }
    incr pins
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMax] != [$die yMax] || [$box xMin] < $west} {
            fail "pin [$bterm getName] is not on the north edge of the north-east region"
        }
    }
}
puts "$pins result pins checked"
if {!$pins} {
    fail "no result pins found"
}

if {$failures} {
    puts "check_revision_b: FAIL ($failures)"
    exit 1
}
puts "check_revision_b: PASS"
