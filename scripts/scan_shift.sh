#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh -- shift simulation of every level's scan chains
# ==========================================================================

set -o nounset -o pipefail

out=$SCAN_ROOT
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=(
    "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v
    "$cells"/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    "$cells"/asap7sc7p5t_OA_RVT_TT_201020.v
    "$cells"/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    "$out"/seq_models.v
    "$cells"/empty.v
    rtl/models/fakeram_256x128.v
    rtl/models/fakeram_256x64.v
)
bench=tb/scan_shift_tb.sv

fail() {
    echo "SCAN-SHIFT FAIL: $*"
    exit 1
}

# Two commands side by side; fails if either fails
run_pair() {
    eval "$1" &
    local first=$!
    local status=0
    eval "$2" || status=1
    wait $first || status=1
    return $status
}

# --------------------------------------------------------------- tables

# Each level's chain table, netlist and port-only module. The lane also
# gets two faulted copies: one scan input left open (cut), and one flop
# left out of its chain (bypass).
table() {
    local level=$1
    local fault=$2
    local database=SCAN_DB_$level
    local log=$out/$level.${fault:-table}.log
    LEVEL=$level SCAN_DB=${!database} SCAN_OUT=$out/$level SCAN_FAULT=$fault \
        openroad -no_init -exit -threads 1 -log "$log" scripts/scan_shift.tcl > /dev/null 2>&1 \
        || { grep -h "SCAN-SHIFT FAIL\|Error" "$log"; return 1; }
}

rm -rf "$out"
mkdir -p "$out"

# The kit's flop and latch models switch their outputs with no delay. In a
# netlist with a clock tree, a flop whose clock passes more buffers than
# its chain neighbour's (the top's delay padding, up to six buffers) then
# takes the neighbour's new value in the same time step, and the pattern
# comes out early: chains 5 and 6 of the top's final netlist lost 1 and 6
# bits so (run eco-top-2). A copy of the models made here gives every
# flop and latch output 100 ps, far more than any chain of zero-delay
# buffers, and less than the 10 ns shift period; clock gates keep theirs.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.1 (QN, int_fwire_IQN);/' \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v > "$out"/seq_models.v
[ "$(grep -c 'buf #0.1 (Q' "$out"/seq_models.v)" -eq 23 ] || fail "the flop models were not given their output delay"
run_pair "table ecmp_lane ''" "table ecmp_maint ''" || fail "no chain table for a partition"
run_pair "table ecmp_lane cut" "table ecmp_lane bypass" || fail "no faulted copy of ecmp_lane"
table ecmp_top "" || fail "no chain table for ecmp_top"
grep -h "^chain" "$out"/*.table.log
grep -h "^fault" "$out"/ecmp_lane.cut.log "$out"/ecmp_lane.bypass.log

# --------------------------------------------------------------- builds

compile() {
    local name=$1
    shift
    iverilog -g2012 -o "$out/$name.vvp" "$@" "$bench" "${models[@]}" > "$out/$name.build.log" 2>&1 \
        || { grep -v "sorry: ifnone" "$out/$name.build.log" | head -20; return 1; }
}

# The top runs twice: with the partitions' netlists for chains 0 to 4, and
# with port-only partitions for its own chains 5 to 7, which are the
# longest and would otherwise clock every partition flop all that time.
lane=$out/ecmp_lane/ecmp_lane
maint=$out/ecmp_maint/ecmp_maint
top=$out/ecmp_top/ecmp_top
run_pair "compile top_partitions -DSCAN_TOP $top.v $lane.v $maint.v" \
         "compile top_own -DSCAN_TOP $top.v $lane.ports.v $maint.ports.v" || fail "the top did not build"
run_pair "compile ecmp_lane -DSCAN_MODULE=ecmp_lane $lane.v" \
         "compile ecmp_maint -DSCAN_MODULE=ecmp_maint $maint.v" || fail "a partition did not build"
run_pair "compile ecmp_lane.cut -DSCAN_MODULE=ecmp_lane $lane.cut.v" \
         "compile ecmp_lane.bypass -DSCAN_MODULE=ecmp_lane $lane.bypass.v" || fail "a faulted copy did not build"

# --------------------------------------------------------------- runs

# A run that crashes or times out leaves no verdict, which fails below.
simulate() {
    local name=$1
    local level=$2
    shift 2
    timeout 300 vvp -n "$out/$name.vvp" $(cat "$out/$level/$level.plusargs") "$@" > "$out/$name.log" 2>&1
    return 0
}

run_pair "simulate top_partitions ecmp_top +first_chain=0 +last_chain=4" \
         "simulate top_own ecmp_top +first_chain=5 +last_chain=7"
run_pair "simulate ecmp_lane ecmp_lane" "simulate ecmp_maint ecmp_maint"
run_pair "simulate ecmp_lane.cut ecmp_lane" "simulate ecmp_lane.bypass ecmp_lane"

# --------------------------------------------------------------- verdicts

# A good netlist must end in PASS, and each faulted copy in FAIL.
failures=0
judge() {
    local name=$1
    local expected=$2
    local verdict
    verdict=$(grep -h "^SCAN-SHIFT \(PASS\|FAIL\)" "$out/$name.log" | tail -1)
    grep -h "^chain [0-9]" "$out/$name.log" | sed "s/^/$name: /"
    echo "$name: ${verdict:-no verdict}"
    if [[ $verdict != "SCAN-SHIFT $expected"* ]]; then
        echo "$name: $expected expected"
        failures=$((failures + 1))
    fi
}

judge ecmp_lane PASS
judge ecmp_maint PASS
judge top_partitions PASS
judge top_own PASS
judge ecmp_lane.cut FAIL
judge ecmp_lane.bypass FAIL

if ((failures)); then
    fail "$failures of 6 runs gave the wrong verdict (logs in $out)"
fi
echo "SCAN-SHIFT PASS: every chain of ecmp_lane, ecmp_maint and ecmp_top shifts its full length, and both faulted copies of ecmp_lane fail"
