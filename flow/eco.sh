#!/usr/bin/env bash
# The ECO stage: extraction and repair on the routed database, in rounds.
#
# Round r extracts 5_4_eco_r<r>.odb in a session of its own (flow/eco_extract.tcl) and judges it. A clean
# round (setup and hold met, no slew or capacitance miss) ends the loop; otherwise the repair session
# (flow/eco.tcl) repairs on that extraction and routes the change into 5_4_eco_r<r+1>.odb, up to
# ECO_ROUNDS repairs. A repair changes the wires it reroutes, so each round is judged on its own
# extraction, and the best round becomes 5_route.odb: fewer slew and capacitance misses first, then the
# smaller sum of the setup and hold shortfalls.
#
# A round is clean only with the clk skew at slow within ECO_SKEW_LIMIT (0.55 ns by default, under the
# specification's 0.6 ns), since each repair session first trims the skew to ECO_SKEW_AIM (0.50 ns by
# default) on the round's extraction (flow/clock_trim.tcl).
#
# Environment: ORFS (the flow's make command), RESULTS (its results folder), ROUTED (the routed database),
# ECO_ROUNDS (repairs at most, 2 by default: a repair round takes about 25 minutes at 14 threads, and a
# second runs only when the first, which also moves the clock, is not clean), ECO_CAP_MARGIN (percent of its capacitance limit
# within which a driver is sized up as a miss, 3 by default: sign-off read a net 0.2 fF over its 300 fF limit
# that this stage's extraction had put just under it).
set -euo pipefail
rounds=${ECO_ROUNDS:-2}
export ECO_CAP_MARGIN=${ECO_CAP_MARGIN:-3}
export ECO_SKEW_AIM=${ECO_SKEW_AIM:-0.50}
skew_limit=${ECO_SKEW_LIMIT:-0.55}
: "${ORFS:?}" "${RESULTS:?}" "${ROUTED:?}"
here=$(cd "$(dirname "$0")" && pwd)

figure() { # file key
    local value
    value=$(awk -v k="$2" '$1 == k { print $2 }' "$1")
    if [[ ! $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        echo "eco.sh: no figure $2 in $1" >&2
        exit 1
    fi
    echo "$value"
}

better() { # score_a score_b: true when a is better than b
    awk -v a="$1" -v b="$2" 'BEGIN { split(a, x, " "); split(b, y, " ");
        exit !((x[1] > y[1]) || (x[1] == y[1] && x[2] > y[2] + 0.0005)) }'
}

rm -f "$RESULTS"/5_4_eco_r*.odb "$RESULTS"/5_4_eco_r*.spef "$RESULTS"/5_4_eco_r*.figures
cp "$ROUTED" "$RESULTS/5_4_eco_r0.odb"
best=-1
best_score=""
round=0
while :; do
    cp "$RESULTS/5_4_eco_r$round.odb" "$RESULTS/5_4_eco_in.odb"
    ECO_ROUND=$round eval "$ORFS run RUN_SCRIPT=$here/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_r$round"
    figures=$RESULTS/5_4_eco_r$round.figures
    setup=$(figure "$figures" setup)
    hold=$(figure "$figures" hold)
    slew=$(figure "$figures" slew)
    cap=$(figure "$figures" cap)
    skew=$(figure "$figures" skew)
    echo "eco.sh: round $round: setup $setup ns, hold $hold ns, $slew slew and $cap capacitance misses, clk skew $skew ns"

    # misses first, then the setup and hold shortfalls
    this=$(awk -v s="$setup" -v h="$hold" -v n=$((slew + cap)) \
        'BEGIN { printf "%d %.4f\n", -n, (s < 0 ? s : 0) + (h < 0 ? h : 0) }')
    if [[ $best -lt 0 ]] || better "$this" "$best_score"; then
        best=$round
        best_score=$this
    fi
    if [[ $this == "0 0.0000" ]] && awk -v s="$skew" -v l="$skew_limit" 'BEGIN { exit !(s <= l) }'; then
        echo "eco.sh: round $round is clean"
        break
    fi
    if [[ $round -ge $rounds ]]; then
        echo "eco.sh: $rounds repairs made, the loop stops"
        break
    fi
    cp "$RESULTS/5_4_eco_r$round.odb" "$RESULTS/5_4_eco_in.odb"
    ECO_ROUND=$round eval "$ORFS run RUN_SCRIPT=$here/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_r$round"
    if [[ ! -f $RESULTS/5_4_eco_r$((round + 1)).odb ]]; then
        echo "eco.sh: the repair of round $round wrote no database" >&2
        exit 1
    fi
    round=$((round + 1))
done
echo "eco.sh: round $best is kept"
cp "$RESULTS/5_4_eco_r$best.odb" "$RESULTS/5_route.odb"
