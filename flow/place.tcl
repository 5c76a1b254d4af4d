# ==========================================================================
# place.tcl -- electrical repair and detailed placement
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

read_views SS $hard_blocks
read_db $build/4_1_global.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# --------------------------------------------------------------- repair and legalization

# Scan enable and test mode are constant in both modes, so the resizer
# would leave their nets unbuffered. They are freed while it repairs.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
estimate_parasitics -placement
report_worst_slack -max

# Setup repair may size cells up and swap them to SLVT or RVT. Buffers that
# it puts over a macro move far in legalization, so a second round mends
# what the first legalization broke.
foreach round {1 2} {
    repair_timing -setup -setup_margin $setup_margin
    detailed_placement -max_displacement $dpl_max_displacement
    estimate_parasitics -placement
    report_worst_slack -max
}
optimize_mirroring
check_placement -verbose

# Cells added since the power grid join the supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_design_area
write_stage $build 4_place
