# ==========================================================================
# clock_report.tcl -- insertion delay and skew at the clock pins
# ==========================================================================

# Rising-edge arrival of every clock at one pin: {clock corner} -> {early late}
proc clock_pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                continue
            }
            dict set found [list $clock $corner] $side [$path arrival]
        }
        $paths finish
    }
    return $found
}

# One line a clock, corner and kind of sink, in ps: pins, least early
# arrival, mean of the early and late arrivals, greatest late arrival,
# skew (greatest less least late arrival) and spread (greatest late less
# least early arrival, which holds the derates). Clock gates are no sinks.
# Returns the register lines as {clock corner min mean max skew}.
proc clock_report {{channel stdout}} {
    # Arrivals exist once timing has been updated.
    sta::worst_slack_cmd max
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [get_name [[$pin instance] cell]]
        if {[string match ICG* $cell]} {
            continue
        }
        set kind [expr {[[[ord::get_db] findMaster $cell] isBlock] ? "macros" : "registers"}]
        dict for {key times} [clock_pin_arrivals $pin] {
            dict lappend sinks [list {*}$key $kind] $times
        }
    }
    puts $channel [format "%-10s %-6s %-10s %6s %8s %8s %8s %8s %8s" \
        clock corner sinks pins min mean max skew spread]
    set figures {}
    foreach key [lsort [dict keys $sinks]] {
        lassign $key clock corner kind
        set early {}
        set late {}
        set middle {}
        foreach times [dict get $sinks $key] {
            lappend early [dict get $times min]
            lappend late [dict get $times max]
            lappend middle [expr {([dict get $times min] + [dict get $times max]) / 2}]
        }
        set least [expr {[tcl::mathfunc::min {*}$early] * 1e12}]
        set most [expr {[tcl::mathfunc::max {*}$late] * 1e12}]
        set skew [expr {$most - [tcl::mathfunc::min {*}$late] * 1e12}]
        set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle] * 1e12}]
        puts $channel [format "%-10s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
            $clock $corner $kind [llength $early] $least $mean $most $skew [expr {$most - $least}]]
        if {$kind eq "registers"} {
            lappend figures [list $clock $corner $least $mean $most $skew]
        }
    }
    return $figures
}
