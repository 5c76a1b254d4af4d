# ==========================================================================
# ecmp_lane.tcl -- flow settings of the lane partition
# ==========================================================================

# --------------------------------------------------------------- synthesis

set synth_blackboxes  {}
set synth_parameters  {}
set synth_clock_ps    1000

# --------------------------------------------------------------- floorplan

set hard_blocks       {}
set core_utilization  0.54

# Cell area still to come after synthesis, as a fraction of the scan
# netlist's cell area: about five hold buffers an SRAM input, the clock tree
# and repair. The first routed database grew by 25% (run route-lane-1); the
# first outline allowed 45% and came out under the utilization target.
set growth_allowance  0.25
set macro_halo        {1.08 1.08}
set sram_order        {*descriptor* *pool*0* *pool*1* *pool*2* *pool*3*}
set request_span      60.0
set pin_layers_horizontal M4
set pin_layers_vertical   M5

# --------------------------------------------------------------- scan

set scan_exclude      {}
set scan_chains       {core_clk {scan_in scan_out}}
set scan_band         10.0

# --------------------------------------------------------------- power grid

# With 7 um SRAM channels, a 5.4 um pitch left some channels without a
# strap pair clear of the SRAM keep-outs, and a leaf clock buffer in the
# first channel dropped 1.05% of VDD against the partition's 0.6% (run
# signoff-lane-10). The pitch is a quarter of the SRAM columns' period
# (23.76 um), and the offset centres a pair in every channel. Both straps
# of a pair are centred on M3 tracks (0.009 um plus multiples of 0.036
# um), as at the top: off the grid, their via stacks' M3 pads clipped the
# neighbouring tracks, and the ECO's route left M3 shorts to VDD there
# among the SRAM pin nets of the first channel (run lane-7um-2).
set pdn_pin_layer     M6
set pdn_m5_pitch      5.94
set pdn_m5_offset     3.357
set pdn_m5_spacing    0.096
if {[llength [info commands add_pdn_stripe]] && ![llength [info commands add_pdn_stripe_platform]]} {
    rename add_pdn_stripe add_pdn_stripe_platform
    proc add_pdn_stripe {args} {
        set layer [lindex $args [expr {[lsearch -exact $args -layer] + 1}]]
        set spacing [lsearch -exact $args -spacing]
        if {$layer eq "M5" && $spacing >= 0} {
            lset args [expr {$spacing + 1}] $::pdn_m5_spacing
        }
        return [uplevel 1 [list add_pdn_stripe_platform {*}$args]]
    }
}
set pdn_m6_pitch      5.4
set pdn_m6_offset     0.513
set macro_halo_grid   {1.08 1.08 1.08 1.08}

# --------------------------------------------------------------- placement

set place_density     0.62
set place_overflow    0.1

# Sites and rows a cell may move in legalization. Cells that global
# placement leaves over a macro need the longer moves.
set dpl_max_displacement {3000 600}
set setup_margin      0

# --------------------------------------------------------------- routing

# Hold is repaired at global route to this margin in ps. With SLVT clock
# trees, the routed lane read 1.1 ps of hold at SS against the ECO's 12 ps,
# and the ECO's two hold buffers left 10 clock-to-rail markers on M1 and M2
# that two tear-up rounds did not clear (run lane-slvt-1), as in the
# maintenance partition. The margin keeps the ECO from touching the routed
# database.
set route_hold_margin 25

# The timing ECO's route on the rebuilt lane left markers it could not
# clear, on the tree's root nets against the rails and at the M5 straps of
# the first SRAM channel, after it buffered 11 scan outputs over their slew
# limit (run lane-7um-2). Slew and capacitance are therefore repaired with
# a margin of 15% before the ECO, so that it has nothing to route.
if {[llength [info commands repair_design]] && ![llength [info commands repair_design_platform]]} {
    rename repair_design repair_design_platform
    proc repair_design {args} {
        if {"-slew_margin" ni $args} {
            lappend args -slew_margin 15 -cap_margin 15
        }
        return [uplevel 1 [list repair_design_platform {*}$args]]
    }
}
