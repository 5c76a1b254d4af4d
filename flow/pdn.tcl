# ==========================================================================
# pdn.tcl -- power grid
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/plan.tcl
source $flow_dir/$level.tcl
set_thread_count $::env(THREADS)

read_views SS $hard_blocks
read_db $build/2_floorplan.odb

# --------------------------------------------------------------- supplies

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------- cell grid

# Rails on M1 and M2, M5 and M6 straps, pins on the top supply layer.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_m5_pitch -offset $pdn_m5_offset
set extend [expr {$pdn_pin_layer eq "M6" ? "-extend_to_boundary" : ""}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset $pdn_m6_offset \
    {*}$extend
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top M7 straps are one track wide and sit on the top's own tracks, since
# every third M7 track belongs to the chip.
if {$pdn_pin_layer eq "M7"} {
    add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $pdn_m7_pitch \
        -offset $pdn_m7_offset -snap_to_grid -extend_to_boundary
    add_pdn_connect -grid core -layers {M6 M7}
}

# --------------------------------------------------------------- SRAM grid

# SRAM supply pins are M4 bars, joined by the M5 straps that cross them.
set rams_here {}
foreach master $ram_masters {
    if {[llength [instances_of $master]]} {
        lappend rams_here $master
    }
}
if {[llength $rams_here]} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $rams_here \
        -halo $macro_halo_grid
    add_pdn_connect -grid sram -layers {M4 M5}
}

# --------------------------------------------------------------- partition grid

# Partition supply pins are M6 straps, joined by the top's M7 straps.
if {[llength $hard_blocks]} {
    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks
    add_pdn_connect -grid partitions -layers {M6 M7}
}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_stage $build 3_pdn
