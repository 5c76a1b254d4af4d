# ==========================================================================
# report.tcl -- timing, area and picture of the placed level
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

read_views SS $hard_blocks
read_db $build/4_place.odb
read_constraints $::env(SDC_FUNC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# --------------------------------------------------------------- timing

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 > $reports/4_place.setup.rpt
report_checks -path_delay max -group_path_count 200 -format end > $reports/4_place.endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place.electrical.rpt
check_setup -verbose > $reports/4_place.check_setup.rpt

# --------------------------------------------------------------- size

utl::redirectStringBegin
report_design_area
set area_line [string trim [utl::redirectStringEnd]]

set block [ord::get_db_block]
set cells 0
set physical 0
set flavours {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        incr physical
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}

# --------------------------------------------------------------- summary

set summary [open $reports/4_place.summary w]
puts $summary "stage            4_place"
puts $summary [format "setup_wns_ps     %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps     %.1f" [sta::total_negative_slack -max]]
puts $summary "cells            $cells"
puts $summary "taps_endcaps     $physical"
puts $summary "flavours         $flavours"
puts $summary "design_area      $area_line"
close $summary

# --------------------------------------------------------------- picture

write_def $build/4_place.def
set lefs [concat [list $tech_lef] $cell_lefs [ram_lef_files]]
foreach block $hard_blocks {
    lappend lefs [block_view $block lef]
}
exec $::env(PYTHON_EXE) $flow_dir/layout_image.py $reports/4_place.png $build/4_place.def {*}$lefs
