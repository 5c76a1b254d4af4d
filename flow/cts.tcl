# ==========================================================================
# cts.tcl -- clock tree, SRAM clock leaves and timing repair
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
source $flow_dir/backend.tcl
# A level may give hold repair options of its own, such as a higher
# buffer limit.
if {![info exists hold_repair_options]} {
    set hold_repair_options {}
}
source $flow_dir/../scripts/clock_report.tcl
set_thread_count $::env(THREADS)

read_corner_views {SS FF} $hard_blocks
read_db $build/4_place.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# The platform's clock wire is 51 ohm/um. The branches are routed on M4 to M6,
# so they are estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# --------------------------------------------------------------- port buffers

# An output port whose net also feeds logic gets a buffer of its own. The
# scan output is such a port once its chain is stitched onto a flop that
# drives logic too.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        insert_buffer -buffer_cell $port_driver -load_pins [get_ports [$bterm getName]] \
            -buffer_name [$bterm getName]_buffer
    }
}

# --------------------------------------------------------------- SRAM clock pins

# The tree builder gives macros a tree of their own, balanced apart from the
# registers. The SRAM clock pins leave the clock net here and join the
# register tree once it is built.
set srams [instances_of $ram_masters]
foreach sram $srams {
    [$sram findITerm clk] disconnect
}

# --------------------------------------------------------------- tree

# A level's settings may add options to the tree builder (cts_options) and
# steps of their own before the tree is built and after its SRAM leaves
# are hung (procs cts_before_tree and cts_after_tree).
if {![info exists cts_options]} {
    set cts_options {}
}
if {[llength [info procs cts_before_tree]]} {
    cts_before_tree
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable {*}$cts_clustering {*}$cts_options -repair_clock_nets
detailed_placement -max_displacement $dpl_max_displacement

# --------------------------------------------------------------- SRAM clock leaves

# Each SRAM gets a buffer of its own beside its clock pin, a sibling of the
# nearest leaf buffer of the register tree, so that it is clocked with the
# registers around it. The ICG trees are left out, since they would gate
# the SRAM.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The leaf buffer's input net, or "" when a clock gate lies between the
# leaf and the clock port
proc ungated_parent {leaf} {
    set parent [[$leaf findITerm A] getNet]
    set net $parent
    while {![llength [$net getBTerms]]} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $parent
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set registers 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[regexp {DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    set parent [ungated_parent $inst]
    if {$registers && $parent ne ""} {
        lappend leaves [list $inst $parent]
    }
}

foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign [[lindex $leaf 0] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance {*}$leaf]
        }
    }
    lassign $best distance sibling parent
    set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]
    set buffer [odb::dbInst_create $block [$sibling getMaster] $name]
    set net [odb::dbNet_create $block clknet_sram_[regsub -all {[^A-Za-z0-9]+} [$sram getName] _]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$pin_x - 2 * [[$sibling getMaster] getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 40 "[$sram getName]/clk from [$parent getName] beside [$sibling getName]"
}
if {[llength [info procs cts_after_tree]]} {
    cts_after_tree
}
detailed_placement -max_displacement $dpl_max_displacement

# --------------------------------------------------------------- constraints on the tree

# Port budgets count from the registers' mean clock arrival, which exists
# only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_report
report_worst_slack -max
report_worst_slack -min

# --------------------------------------------------------------- repair

repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# Scan enable and test mode are freed for hold repair, so that the chain
# paths of shift mode are repaired with the functional ones.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_timing -hold -hold_margin $cts_hold_margin {*}$hold_repair_options
set_case_analysis 0 $test_controls

detailed_placement -max_displacement $dpl_max_displacement
check_placement -verbose
global_connect

estimate_parasitics -placement
clock_report
timing_summary {SS FF}
report_design_area
write_stage $build 4_cts
