# ==========================================================================
# ecmp_top.tcl -- flow settings of the top level
# ==========================================================================

# --------------------------------------------------------------- synthesis

set synth_blackboxes  {ecmp_lane ecmp_maint}
set synth_parameters  {}
set synth_clock_ps    1000

# --------------------------------------------------------------- floorplan

set hard_blocks       {ecmp_lane ecmp_maint}
set macro_halo        {1.08 1.08}
set pin_layers_horizontal M4
set pin_layers_vertical   M5
set m7_pitch          0.064
set m7_track_offsets  {0.080 0.144}

# Register regions are filled to 40% of their area.
set region_fill       0.4

# --------------------------------------------------------------- power grid

set pdn_pin_layer     M7
set pdn_m5_pitch      5.4
set pdn_m5_offset     0.3
set pdn_m6_pitch      5.4
set pdn_m6_offset     0.513
set pdn_m7_pitch      10.752
set pdn_m7_offset     0.064
set macro_halo_grid   {1.08 1.08 1.08 1.08}

# --------------------------------------------------------------- scan

set scan_exclude      {*_sync.*}
set scan_chains       {core_clk {scan_in[5] scan_out[5] scan_in[6] scan_out[6]} ring_clk {scan_in[7] scan_out[7]}}
set scan_band         10.0

# --------------------------------------------------------------- placement

set place_density     0.62
set place_overflow    0.1

# Sites and rows a cell may move in legalization. Cells that global
# placement leaves over a macro need the longer moves.
set dpl_max_displacement {3000 600}
set setup_margin      0
