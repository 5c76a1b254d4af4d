# ==========================================================================
# check_vt.tcl -- share of SLVT cells in a level
# ==========================================================================

set level     $::env(LEVEL)
set database  $::env(DATABASE)

read_db $database

# The specification allows at most 32% SLVT among the cells. Taps, end caps,
# fill and decap count as no flavour, and macros are left out.
set limit_pct 32.0

# A bad input for the check itself: every standard cell swapped to its SLVT
# twin in memory, which must fail.
set all_slvt [expr {[info exists ::env(VT_ALL_SLVT)] && $::env(VT_ALL_SLVT)}]

set db [ord::get_db]
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set name [$master getName]
    if {$all_slvt && [regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
        if {[$db findMaster $twin] ne "NULL"} {
            $inst swapMaster [$db findMaster $twin]
            set name $twin
        }
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        dict incr counts $flavour
    }
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "VT FAIL $level: no standard cells found in $database"
    exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "VT %s: LVT %d, RVT %d, SLVT %d of %d cells, SLVT %.2f%% (limit %.0f%%)" \
    $level [dict get $counts L] [dict get $counts R] [dict get $counts SL] $total $share $limit_pct]
if {$share > $limit_pct} {
    puts "VT FAIL $level: SLVT share over the limit"
    exit 1
}
puts "VT PASS $level"
