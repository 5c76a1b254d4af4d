# ==========================================================================
# platform.tcl -- ASAP7 views, cell choices and layers
# ==========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# --------------------------------------------------------------- libraries

# LVT is the primary flavour and comes first. RVT and SLVT serve repair.
set vt_flavours  {LVT RVT SLVT}
set vt_suffix    {LVT L RVT R SLVT SL}

proc liberty_files {corner {flavours ""}} {
    global lib_dir vt_flavours
    if {$flavours eq ""} {
        set flavours $vt_flavours
    }
    set files {}
    foreach vt $flavours {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return [lsort -unique $files]
}

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set ram_masters  {fakeram_256x128 fakeram_256x64}

# The SRAM views are typical only, so every corner reads the same file.
proc ram_liberty_files {} {
    global lib_dir ram_masters
    set files {}
    foreach master $ram_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

proc ram_lef_files {} {
    global lef_dir ram_masters
    set files {}
    foreach master $ram_masters {
        lappend files $lef_dir/$master.lef
    }
    return $files
}

# --------------------------------------------------------------- cell choices

# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH
# later. ICGs come only from the clock gate wrapper.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set tie_high_cell  {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell   {TIELOx1_ASAP7_75t_L L}
set tap_cell       TAPCELL_ASAP7_75t_L
set port_driver    BUFx4_ASAP7_75t_L
set site_name      asap7sc7p5t
set row_height     0.270

# Scan flop for each plain flop drive strength
set scan_masters {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# --------------------------------------------------------------- layers

set min_signal_layer M2
set min_clock_layer  M4

# --------------------------------------------------------------- reading

# Hardened blocks of a level are read from the views of the routed
# partitions: the abstract and one Liberty view a corner, each written in a
# session of its own.
proc block_view {block kind {corner SS}} {
    set folder $::env(BUILD_ROOT)/$block/final
    if {$kind eq "lef"} {
        return $folder/$block.lef
    }
    return $folder/$block.$corner.lib
}

proc read_views {corner blocks} {
    global tech_lef cell_lefs

    # A Liberty construct of the kit that OpenSTA ignores
    suppress_message STA 1212
    read_lef $tech_lef
    foreach lef [concat $cell_lefs [ram_lef_files]] {
        read_lef $lef
    }
    foreach block $blocks {
        read_lef [block_view $block lef]
    }
    foreach lib [concat [liberty_files $corner] [ram_liberty_files]] {
        read_liberty $lib
    }
    foreach block $blocks {
        read_liberty [block_view $block lib $corner]
    }
}

# Fails the stage when an SDC names an object that does not exist.
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} {
        error $message
    }
    set missing [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $log]
    if {$missing} {
        error "$sdc names $missing objects that match nothing"
    }
}

proc write_stage {build name} {
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}

# --------------------------------------------------------------- netlist queries

# Clock port behind a register clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}
