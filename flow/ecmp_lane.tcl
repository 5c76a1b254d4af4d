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
# (23.76 um), and the offset centres a pair in every channel.
set pdn_pin_layer     M6
set pdn_m5_pitch      5.94
set pdn_m5_offset     3.36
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
