# ==========================================================================
# check_flow.tcl -- constraints, macros and supplies of a flow stage
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set stage     $::env(STAGE)
set flow_dir  $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.tcl

read_views SS $hard_blocks
read_db $build/$stage.odb

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

# --------------------------------------------------------------- constraints

utl::redirectStringBegin
set crashed [catch {read_sdc $::env(SDC_FUNC)} message]
set log [utl::redirectStringEnd]
if {$crashed} {
    fail "SDC not read: $message"
}
foreach line [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .*$} $log] {
    fail "SDC: $line"
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::redirectStringEnd]
foreach line [split [string trim $log] \n] {
    if {$line ne ""} {
        fail "check_setup: $line"
    }
}
utl::redirectStringBegin
report_checks -unconstrained -path_delay max -format end -group_path_count 1000
set log [utl::redirectStringEnd]
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained} $log]
if {$unconstrained} {
    fail "report_checks -unconstrained lists $unconstrained unconstrained paths"
}

# --------------------------------------------------------------- macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db] getTech]
set manufacturing [$grid getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$macro getPlacementStatus], not fixed"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name lies outside the die"
    }
    lassign [$macro getOrigin] x y
    if {$x % $manufacturing || $y % $manufacturing} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# --------------------------------------------------------------- supplies

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

# --------------------------------------------------------------- verdict

if {$failures} {
    puts "check_flow: $level $stage FAILED with $failures faults"
    exit 1
}
puts "check_flow: $level $stage passed"
