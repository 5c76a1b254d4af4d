# ==========================================================================
# port_arrivals.tcl -- clock arrival at the top's port registers
# ==========================================================================

# One OpenROAD session a corner (CORNER), on a final database of the top
# (FINAL: the folder with ecmp_top.odb and ecmp_top.spef) and its
# functional constraints (SDC_FUNC). The port registers are the registers
# that the input ports feed and those that drive the output ports: the
# endpoints of each input's fanout and the startpoints of each output's
# fanin. A register's arrival is taken midway between its early and its late
# arrival, as the constraints' reference takes it (::clock_arrival, read
# by the constraints). Prints one line a group:
#
#   ARRIVAL corner clock group count mean earliest latest early late
#
# in ps from the clock pin, where mean, earliest and latest are those of
# the midway arrivals, and early and late the least early and the greatest
# late arrival (with the constraints' derates). A group with no register
# stops the script. Then the reference (the mean over all registers of
# the clock, partitions left out), the reference register that the
# constraints name, and the arrival at each partition's clock pin.

set corner   $::env(CORNER)
set final    $::env(FINAL)
set flow_dir $::env(FLOW_DIR)
set ::env(LEVEL) ecmp_top
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/ecmp_top.tcl
source $flow_dir/backend.tcl
set_thread_count $::env(THREADS)

read_corner_views [list $corner] $hard_blocks
read_db $final/ecmp_top.odb
# The parasitics before the constraints, as sign-off reads them: the
# constraints' reference register is chosen when they are read, from the
# clock arrivals of that moment.
read_spef $final/ecmp_top.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Register clock pins by instance. Hardened blocks are no registers here:
# their arrivals are those of their clock pins, reported at the end.
set register_clock {}
foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if {[[$inst cell] name] in $hard_blocks} {
        continue
    }
    dict lappend register_clock [get_full_name $inst] [get_full_name $pin]
}

# Register clock pins behind pins found by get_fanout or get_fanin
proc register_clock_pins {pins} {
    global register_clock
    set clock_pins {}
    foreach pin $pins {
        set inst [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $register_clock $inst]} {
            lappend clock_pins {*}[dict get $register_clock $inst]
        }
    }
    return [lsort -unique $clock_pins]
}

proc fed_by {ports} {
    register_clock_pins [sta::get_fanout -from [get_ports $ports] -endpoints_only -flat]
}

proc feeding {ports} {
    register_clock_pins [sta::get_fanin -to [get_ports $ports] -startpoints_only -flat]
}

# {midway early late} of a register clock pin for a clock, in ps
proc pin_arrival {name clock} {
    global corner
    set pin [sta::get_port_pin_error pin [get_pins $name]]
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        error "$name has no active clock edge"
    }
    set midway [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $midway $clock]} {
        return {}
    }
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex $edge min] {
        if {[lindex $key 0] eq $clock} { lappend early $time }
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
        if {[lindex $key 0] eq $clock} { lappend late $time }
    }
    set middle [lindex [dict values [dict get $midway $clock]] 0]
    return [list [expr {$middle * 1e12}] [expr {[tcl::mathfunc::min {*}$early] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$late] * 1e12}]]
}

proc report_group {clock group pins} {
    global corner
    set middles {}
    set early {}
    set late {}
    foreach pin $pins {
        set times [pin_arrival $pin $clock]
        if {![llength $times]} {
            continue
        }
        lassign $times middle least most
        lappend middles $middle
        lappend early $least
        lappend late $most
    }
    if {![llength $middles]} {
        error "$group: no register clocked by $clock"
    }
    puts [format "ARRIVAL %s %s %-28s %5d %7.1f %7.1f %7.1f %7.1f %7.1f" $corner $clock [string map {" " _} $group] \
        [llength $middles] [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    return $pins
}

set request   [fed_by {req_valid* req_group* req_profile* req_key*}]
set hold      [feeding req_hold]
set result    [feeding {res_*}]
set ready     [feeding link_ready]
set ring_in   [fed_by {ring_in_*}]
set ring_out  [feeding {ring_out_*}]

report_group core_clk "request inputs" $request
report_group core_clk "req_hold" $hold
report_group core_clk "result outputs" $result
report_group core_clk "link_ready" $ready
report_group core_clk "all functional ports" [lsort -unique [concat $request $hold $result $ready]]
report_group ring_clk "ring inputs" $ring_in
report_group ring_clk "ring outputs" $ring_out

foreach clock {core_clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    puts [format "REFERENCE %s %s %5d %7.1f" $corner $clock [dict size $pins] [expr {[dict get $means $corner] * 1e12}]]
}
foreach key [array names ::clock_arrival::chosen] {
    puts "CHOSEN $corner $key"
}

foreach inst [partition_instances] {
    set pin [sta::get_port_pin_error pin [get_pins [$inst getName]/core_clk]]
    set vertex [lindex [$pin vertices] 0]
    set early {}
    set late {}
    dict for {key time} [::clock_arrival::edges $vertex rise min] {
        if {[lindex $key 0] eq "core_clk"} { lappend early $time }
    }
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        if {[lindex $key 0] eq "core_clk"} { lappend late $time }
    }
    if {![llength $early] || ![llength $late]} {
        error "[$inst getName]/core_clk: no arrival of core_clk"
    }
    puts [format "PARTITION %s %s %7.1f %7.1f" $corner [$inst getName] \
        [expr {[tcl::mathfunc::min {*}$early] * 1e12}] [expr {[tcl::mathfunc::max {*}$late] * 1e12}]]
}
