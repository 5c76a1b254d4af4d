# ==========================================================================
# synth.tcl -- Yosys synthesis of one level to ASAP7 cells
# ==========================================================================

yosys -import

set level  $::env(LEVEL)
set build  $::env(BUILD)
source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$level.tcl

# --------------------------------------------------------------- read

# Cells and SRAMs are black boxes from Liberty. Hardened partitions are
# black boxes from their own RTL, so the top needs no partition view here.
set map_libs [liberty_files SS LVT]
foreach lib [concat [liberty_files SS] [ram_liberty_files]] {
    read_liberty -lib -overwrite $lib
}

set slang_args [list --top $level --ignore-assertions]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
foreach {name value} $synth_parameters {
    lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# --------------------------------------------------------------- generic

synth -top $level -flatten -noabc -run :fine
synth -top $level -flatten -noabc -run fine:check

# Chains of XOR, AND and OR gates are gathered into reduction cells, which
# map as balanced trees. ABC keeps the depth of a chain that reaches it.
# No adder map is used, so adders map as plain logic that ABC can restructure.
extract_reduce
techmap
opt -purge

# Registers take the names of the signals they drive, so that reports and
# constraints can name them.
yosys rename -wire -suffix _reg {t:$_*DFF*}

# --------------------------------------------------------------- mapping

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set seq_lib [lsearch -inline $map_libs *SEQ_LVT_SS*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

set lib_args {}
foreach lib $map_libs {
    lappend lib_args -liberty $lib
}
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -script $::env(FLOW_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $synth_clock_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high_cell -locell {*}$tie_low_cell
insbuf -buf BUFx2_ASAP7_75t_L A Y

# --------------------------------------------------------------- write

check -assert -mapped
set stat_args {}
foreach lib [concat [liberty_files SS] [ram_liberty_files]] {
    lappend stat_args -liberty $lib
}
tee -o $build/1_synth.stat stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.tmp

# Hardened partitions keep their default parameters, which OpenSTA's reader
# does not take on an instance, so the netlist names none.
set file [open $build/1_synth.v.tmp]
set netlist [read $file]
close $file
foreach module $synth_blackboxes {
    set pattern [string map [list MODULE $module] {(\n  MODULE) #\(\n(?:    \.[^\n]*\n)*  \)}]
    regsub -all $pattern $netlist {\1} netlist
}
set file [open $build/1_synth.v w]
puts -nonewline $file $netlist
close $file
file delete $build/1_synth.v.tmp
