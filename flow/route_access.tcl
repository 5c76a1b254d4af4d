# ==========================================================================
# route_access.tcl -- detailed route of a routed database, retried on pins
# without an access point
# ==========================================================================

# On a database that was routed, changed and routed again, the router can
# stop on a pin that it finds no access point for (DRT-1231), on a net that
# the change did not touch: on the eighth pass a route with nothing changed
# on the top's final database, read from disk, stopped so on
# response_entry[140]_reg/SE (run drt-probe-1). The wires of that pin's net
# are then torn up too and the route is run again, up to max_retries times
# in all; retries counts the retries over the calls, handled lists the pins
# already torn up. The router's messages are caught as a string, since its
# log file is not yet written out when the error returns.

# Tears up the wires of a routed signal net; returns whether it had any
proc tear_up {net reason} {
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        return 0
    }
    utl::info FLW 75 "$reason; the wires of [$net getName] are routed again"
    odb::dbWire_destroy [$net getWire]
    return 1
}

# The instance or net (finder findInst or findNet) that a name printed by
# the router gives, or NULL. The router prints the database's name with its
# brackets escaped, so the name without the escapes is tried as well.
proc find_printed {finder name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ ""} $name]] {
        set object [$block $finder $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc route_with_access_retries {route_args max_retries retries_var handled_var} {
    upvar 1 $retries_var retries
    upvar 1 $handled_var handled
    while {1} {
        utl::redirectStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set output [utl::redirectStringEnd]
        puts -nonewline $output
        if {!$failed} {
            return
        }
        if {![string match *DRT-1231* $message] || [incr retries] > $max_retries} {
            error $message
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins]} {
            error "DRT-1231 without a pin name in the router's output"
        }
        foreach {line pin} $pins {
            if {$pin in $handled} {
                continue
            }
            lappend handled $pin
            set split [string last / $pin]
            set iname [string range $pin 0 [expr {$split - 1}]]
            set mterm [string range $pin [expr {$split + 1}] end]
            set inst [find_printed findInst $iname]
            if {$inst eq "NULL"} {
                error "DRT-1231 names pin $pin, whose instance is not in the database"
            }
            set iterm [$inst findITerm $mterm]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "DRT-1231 names pin $pin, which has no net in the database"
            }
            tear_up [$iterm getNet] "no access point at [$inst getName]/$mterm (retry $retries)"
        }
    }
}
