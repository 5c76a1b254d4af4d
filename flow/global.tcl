# ==========================================================================
# global.tcl -- timing-driven global placement and scan stitching
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

read_views SS $hard_blocks
read_db $build/3_pdn.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# --------------------------------------------------------------- placement

buffer_ports
global_placement -timing_driven -density $place_density -overflow $place_overflow -pad_left 1 -pad_right 1

# Global placement leaves some cells over the macros. They are legalized
# here, so that the chains are stitched and the repair sized on the
# places where the cells will stay.
detailed_placement -max_displacement $dpl_max_displacement

# --------------------------------------------------------------- scan chains

source $flow_dir/scan_stitch.tcl

# Cells added since the power grid join the supplies here.
global_connect

estimate_parasitics -placement
report_worst_slack -max
write_stage $build 4_1_global
