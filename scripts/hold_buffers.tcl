# ==========================================================================
# hold_buffers.tcl -- the top's hold buffers counted by interface
# ==========================================================================

set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/ecmp_top.tcl

read_views SS $hard_blocks
read_db $::env(DATABASE)
set block [ord::get_db_block]

# --------------------------------------------------------------- tracing

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    return [list none ""]
}

# What a pin or port is, as one side of an interface
proc kind {what object} {
    if {$what eq "port"} {
        regexp {^([a-z]+_?[a-z]*)} $object -> name
        return "port $name"
    }
    if {$what eq "none"} {
        return "undriven"
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return "[$master getName] [[$object getMTerm] getName] pin"
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        return "[$group getName] region"
    }
    set name [$inst getName]
    regsub {\..*$} $name "" module
    if {$module eq $name} {
        set module top
    }
    return [expr {[$master isSequential] ? "$module register" : "$module logic"}]
}

# Source of a hold buffer's chain, through repeaters
proc chain_source {inst} {
    for {set depth 0} {$depth < 200} {incr depth} {
        set net [[$inst findITerm A] getNet]
        lassign [driver_of $net] what object
        if {$what ne "iterm" || ![is_repeater [$object getInst]]} {
            return [kind $what $object]
        }
        set inst [$object getInst]
    }
    return "loop"
}

# Loads at the end of a hold buffer's chain, through repeaters
proc chain_sinks {inst} {
    set sinks {}
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set net [[$current findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend sinks "port [$bterm getName]"
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_repeater [$iterm getInst]]} {
                lappend pending [$iterm getInst]
            } else {
                lappend sinks [kind iterm $iterm]
            }
        }
    }
    return [lsort -unique $sinks]
}

# --------------------------------------------------------------- counts

# Each hold buffer counts against the source of its chain and the kinds of
# load at the chain's end.
set counts {}
set total 0
foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} {
        continue
    }
    incr total
    set sinks [lsort -unique [lmap sink [chain_sinks $inst] {regsub -all {\[[0-9]+\]} $sink ""}]]
    dict incr counts [list [chain_source $inst] [join $sinks ", "]]
}
puts "HOLD $total hold buffers"
puts [format "%-36s %-52s %8s" source sink buffers]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    lassign $key source sink
    puts [format "%-36s %-52s %8d" $source $sink $count]
}
