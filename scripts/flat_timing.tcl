# ==========================================================================
# flat_timing.tcl -- flat timing across the hierarchy, one corner a session
# ==========================================================================

# Reads the final netlist of every level as written by each level's
# sign-off run (OUT/layout/final.v), links the top with the partitions'
# netlists in place of their timing views, and annotates each copy of a
# partition with that partition's extracted parasitics (OUT/parasitics/
# CORNER.spef, read with -path INSTANCE). The top's functional constraints
# are read after the parasitics, with the partitions' registers left out of
# the mean clock arrival that the port budgets refer to, and the reference
# registers so chosen must be those of the top's sign-off run at the same
# corner (OUT/timing/func/CORNER/effective.sdc).
#
# Judged here, at one corner: setup slack (SS only) and hold slack over the
# whole design, pins over their slew limit, insertion delay of core_clk to every register of every
# level (595 ps at most) and skew over all those registers (100 ps at most),
# both from the plan's clock section. Every net must carry parasitics. A
# missing file, an unlinked cell, an unannotated net or an unparsed report
# fails the run.
#
# Environment: CORNER (SS, TT or FF), SIGNOFF_ROOT (folder of the levels'
# sign-off runs), FLAT_OUT (folder of the reports), FLAT_SKIP_SPEF (an
# instance whose parasitics are left out) and FLAT_REFERENCE_SDC (another
# file of effective constraints to hold the reference registers to): the
# bad inputs of the check.

set corner      $::env(CORNER)
set root        $::env(SIGNOFF_ROOT)
set out         $::env(FLAT_OUT)
set top         ecmp_top
set partitions  {ecmp_lane ecmp_maint}
set flow_dir    [file dirname [info script]]/../flow

set insertion_limit_ps 595.0
set skew_limit_ps      100.0

file mkdir $out
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FLAT FAIL: $message"
}
proc need {path} {
    if {![file exists $path]} {
        puts "FLAT FAIL: missing $path"
        exit 1
    }
    return $path
}

set hard_blocks $partitions
source $flow_dir/platform.tcl
source $flow_dir/backend.tcl
source $flow_dir/../scripts/clock_report.tcl

# --------------------------------------------------------------- netlists

foreach lib [concat [kit_liberty_files $corner] [ram_liberty_files]] {
    read_liberty [need $lib]
}
foreach level [concat $partitions $top] {
    read_verilog [need $root/$level/layout/final.v]
}
link_design $top

# A leaf that no library defines would be a black box: fail on any.
set leaves 0
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_hierarchical]} {
        if {$cell ni $partitions} {
            fail "hierarchical instance [get_full_name $inst] of $cell is no partition"
        }
        continue
    }
    if {[get_lib_cells -quiet */$cell] eq ""} {
        fail "[get_full_name $inst] is of $cell, which no library defines"
    }
    incr leaves
}
puts "leaf instances $leaves"

# --------------------------------------------------------------- parasitics

# Read before the constraints, as sign-off reads them (see below).

read_spef [need $root/$top/parasitics/$corner.spef]
set copies 0
set copy_names {}
foreach part $partitions {
    foreach inst [get_cells -filter "ref_name == $part"] {
        set name [get_full_name $inst]
        incr copies
        lappend copy_names $name
        if {[info exists ::env(FLAT_SKIP_SPEF)] && $::env(FLAT_SKIP_SPEF) eq $name} {
            puts "parasitics of $name left out, as asked"
            continue
        }
        read_spef -path $name [need $root/$part/parasitics/$corner.spef]
    }
}
puts "partition copies $copies"
if {$copies != 5} {
    fail "$copies partition copies linked, the plan has 5"
}

# --------------------------------------------------------------- constraints

# The constraints are read after the parasitics, one corner a session, as
# sign-off reads them: their port budgets refer to the register whose
# clock arrives nearest the mean over the top's registers at the moment
# they are read (polypore-ECMP integration notes, section 4). The
# partitions' registers are not in that mean; sign-off leaves them out
# because the partitions are hardened blocks there. Here they are leaf
# cells of the linked netlist, so while the constraints are read, the
# register clock pins that the mean is taken over leave out every pin
# inside a partition copy.
set ::clock_tree_built 1
set sdc [need $flow_dir/../constraints/$top.func.sdc]
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
    set found [::sta::flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} {
        return $found
    }
    set kept {}
    foreach pin $found {
        set name [get_full_name $pin]
        set inside 0
        foreach copy $::copy_names {
            if {[string first $copy/ $name] == 0} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            lappend kept $pin
        }
    }
    return $kept
}
set failed [catch {read_sdc -echo $sdc} message]
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
if {$failed} {
    puts "FLAT FAIL: constraints not read: $message"
    exit 1
}
# The partitions' SRAM views are typical only, as in their own constraints.
foreach master $ram_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}
set_propagated_clock [all_clocks]

# The reference registers must be those that the constraints named in the
# top's sign-off run at this corner (its effective constraints, written
# out by that run); otherwise this run would not time the budgets that the
# block delivers. FLAT_REFERENCE_SDC names another file: the bad input of
# the check.
set chosen {}
foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    dict lappend chosen $clock $label
}
set effective $root/$top/timing/func/$corner/effective.sdc
if {[info exists ::env(FLAT_REFERENCE_SDC)]} {
    set effective $::env(FLAT_REFERENCE_SDC)
}
set file [open [need $effective]]
set named {}
foreach line [split [read $file] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{(\S+)\}\]} $line -> kind clock pin]} {
        dict set named $clock [string map {\\ {}} $pin] 1
    }
}
close $file
if {![dict size $named]} {
    fail "no reference pin found in $effective"
}
foreach clock [lsort -unique [concat [dict keys $chosen] [dict keys $named]]] {
    set here [expr {[dict exists $chosen $clock] ? [lsort -unique [dict get $chosen $clock]] : {}}]
    set there [expr {[dict exists $named $clock] ? [lsort [dict keys [dict get $named $clock]]] : {}}]
    puts "REFERENCE $corner $clock flat [join $here ,] sign-off [join $there ,]"
    if {$here ne $there} {
        fail "$clock port budgets refer to [join $here ,] here and to [join $there ,] in $effective"
    }
}

# Every driver with a load must be annotated. The clock tree's dummy loads
# (clkload*) drive nothing and are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "parasitic annotation report not parsed"
} else {
    if {$partial > 0} {
        fail "$partial drivers are partly annotated"
    }
    set unannotated 0
    set unresolved 0
    foreach line [split $report \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        # A driver is a leaf or hierarchical pin, or a top-level input
        # port, whose net has the port's name. A name that is neither
        # counts as a driver with a load, so that it fails the run.
        set net NULL
        set pin [lindex [get_pins -quiet $name] 0]
        if {$pin ne ""} {
            set net [$pin net]
        } elseif {[llength [get_ports -quiet $name]]} {
            set found [lindex [get_nets -quiet $name] 0]
            if {$found ne ""} {
                set net $found
            }
        } else {
            incr unresolved
            if {$unresolved <= 10} {
                puts "driver not found in the design: $name"
            }
        }
        set loads 0
        if {$pin eq "" && $net eq "NULL"} {
            set loads 1
        } elseif {$net ne "NULL"} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
        if {$loads} {
            incr unannotated
            if {$unannotated <= 10} {
                puts "no parasitics: $name"
            }
        }
    }
    puts "drivers without parasitics: $listed listed, $unannotated with a load, $unresolved not found"
    if {$unannotated > 0} {
        fail "$unannotated drivers with a load have no parasitics"
    }
}

# --------------------------------------------------------------- slack

set summary [open $out/$corner.summary w]
proc figure {name value} {
    global summary
    puts $summary "$name $value"
    puts "FIGURE $name $value"
}

foreach {side check} {max setup min hold} {
    if {$check eq "setup" && $corner ne "SS"} {
        continue
    }
    set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $path]} {
        fail "no $check path found"
        continue
    }
    # One path a path group: the worst of them. The kit's libraries set
    # the time unit to 1 ps.
    set slack [tcl::mathfunc::min {*}[lmap one $path {get_property $one slack}]]
    figure ${check}_wns_ps [format %.1f $slack]
    if {$slack < 0} {
        fail [format "%s slack %.1f ps at %s" $check $slack $corner]
    }
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/${corner}_$check.rpt
}

# Pins over their slew limit. A partition's timing views give its input
# pins no transition limit, so only the flat design shows an edge into a
# partition pin that is over the limit of the partition's first cell.
set slew_report $out/${corner}_slew.rpt
report_check_types -max_slew -violators > $slew_report
set file [open $slew_report]
set slew_pins 0
set slew_worst ""
set text [read $file]
close $file
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        if {!$slew_pins} {
            set slew_worst [string trim $line]
        }
        incr slew_pins
    }
}
if {[regexp -all {VIOLATED} $text] != $slew_pins} {
    fail "slew report $slew_report not parsed"
}
figure slew_violations $slew_pins
if {$slew_pins} {
    fail "$slew_pins pins over their slew limit at $corner, worst: $slew_worst"
}

# Worst paths that cross a partition's edge
foreach {side check} {max setup min hold} {
    if {$check eq "setup" && $corner ne "SS"} {
        continue
    }
    report_checks -path_delay $side -through [get_pins -hierarchical u_*/*] \
        -group_path_count 5 -digits 1 > $out/${corner}_${check}_crossing.rpt
}

# --------------------------------------------------------------- clock tree

# Rising-edge arrival at each register's clock pin, through the hierarchy.
# Clock gates are no sinks, SRAMs are counted apart.
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {[string match ICG* $cell]} {
        continue
    }
    set kind [expr {[string match fakeram* $cell] ? "srams" : "registers"}]
    set name [get_full_name $pin]
    set level [expr {[regexp {^(u_lane\d|u_maint)/} $name -> copy] ? $copy : "top"}]
    dict for {key times} [clock_pin_arrivals $pin] {
        lassign $key clock pin_corner
        dict lappend sinks [list $clock $kind $level] $times
        dict lappend sinks [list $clock $kind all] $times
    }
}
if {![dict size $sinks]} {
    fail "no clock arrivals found"
}

# Each register's latency is taken midway between its early and late
# arrival, as the port budgets' mean arrival takes it, and skew is the
# spread of those latencies. The insertion delay is the latest late
# arrival, and the spread from the least early to the latest late arrival
# (which holds the derates) is shown beside them.
set table [open $out/${corner}_clock.txt w]
puts $table [format "%-9s %-10s %-8s %6s %8s %8s %8s %8s %8s" clock sinks level pins early mean late skew spread]
foreach key [lsort [dict keys $sinks]] {
    lassign $key clock kind level
    set early {}
    set late {}
    set middle {}
    foreach times [dict get $sinks $key] {
        set min [expr {[dict get $times min] * 1e12}]
        set max [expr {[dict get $times max] * 1e12}]
        lappend early $min
        lappend late $max
        lappend middle [expr {($min + $max) / 2}]
    }
    set least [tcl::mathfunc::min {*}$early]
    set most [tcl::mathfunc::max {*}$late]
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set skew [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
    puts $table [format "%-9s %-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $clock $kind $level [llength $late] $least $mean $most $skew [expr {$most - $least}]]
    if {$clock eq "core_clk" && $kind eq "registers" && $level eq "all"} {
        figure core_clk_insertion_max_ps [format %.1f $most]
        figure core_clk_skew_ps [format %.1f $skew]
        if {$most > $insertion_limit_ps} {
            fail [format "core_clk reaches a register %.1f ps after the pin, limit %.0f" $most $insertion_limit_ps]
        }
        if {$skew > $skew_limit_ps} {
            fail [format "core_clk skew %.1f ps over all registers, limit %.0f" $skew $skew_limit_ps]
        }
    }
}
close $table
puts [exec cat $out/${corner}_clock.txt]

foreach message $failures {
    puts $summary "fail $message"
}
close $summary
if {[llength $failures]} {
    puts "FLAT FAIL $corner: [llength $failures] failures"
    exit 1
}
puts "FLAT PASS $corner"
exit 0
