#!/bin/bash
# ==========================================================================
# mend_rounds.sh -- the second and later rounds of the top's mend
# ==========================================================================

# Usage: mend_rounds.sh STAGE_FOLDER OPENROAD_COMMAND...
# Runs in the stage's environment (LEVEL, BUILD, SDC_FUNC and the rest) and
# from the project's root. Round 2 reads the first round's stage and writes
# 5_5_mend2; each later round reads and rewrites 5_5_mend2 (mend.tcl). A
# round runs while the report of the round before counts anything for
# another round (FLW-0132), up to the last round below, and not after a
# round that found nothing it could mend (FLW-0122). What the last round
# leaves is printed, and judged by sign-off.

set -o pipefail
last_round=4
folder=$1
shift

# The FLW-0132 count of a round's report, or an error
another_round() {
    local count
    count=$(sed -n 's/.*FLW-0132\] for another round: \([0-9][0-9]*\) .*/\1/p' "$folder/$1_report.log")
    if [ -z "$count" ]; then
        echo "mend_rounds: no FLW-0132 count in $folder/$1_report.log" >&2
        exit 1
    fi
    echo "$count"
}

# Later rounds' logs of an earlier build would read as this build's
rm -f "$folder"/5_5_mend2_round*

prev=""
for round in $(seq 2 $last_round); do
    if [ "$round" = 2 ]; then
        tag=5_5_mend2
    else
        tag=5_5_mend2_round$round
        count=$(another_round "$prev") || exit 1
        if [ "$count" -eq 0 ]; then
            break
        fi
        if grep -q 'FLW-0122' "$folder/$prev.log"; then
            echo "mend_rounds: $count left for another round, which round $((round - 1)) could not mend"
            break
        fi
    fi
    MEND_ROUND=$round "$@" -log "$folder/$tag.log" "$FLOW_DIR/mend.tcl" > "$folder/$tag.out" \
        || { tail -3 "$folder/$tag.out"; exit 1; }
    MEND_ROUND=$round MEND_STEP=report "$@" -log "$folder/${tag}_report.log" "$FLOW_DIR/mend.tcl" \
        > "$folder/${tag}_report.out" || { tail -3 "$folder/${tag}_report.out"; exit 1; }
    grep -E 'FLW-01(2[0268]|3[0135])' "$folder/$tag.log"
    grep -E 'FLW-01(29|3[23])' "$folder/${tag}_report.log"
    prev=$tag
    ran=$round
done
count=$(another_round "$prev") || exit 1
if [ "$count" -gt 0 ]; then
    echo "mend_rounds: $count left for another round after round $ran of at most $last_round"
fi
exit 0
