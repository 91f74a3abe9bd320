#!/usr/bin/env bash
# The ECO stage: extraction and repair on the routed database, in rounds.
#
# Round r extracts 5_4_eco_r<r>.odb in a session of its own (flow/eco_extract.tcl) and judges it. A clean
# round has setup and hold met, no slew, capacitance or fanout miss, and the clk skew at slow within
# ECO_SKEW_AIM. A clean round with setup at ECO_SETUP_AIM or more ends the loop and becomes 5_route.odb;
# otherwise the repair session (flow/eco.tcl) repairs on that extraction and routes the change into
# 5_4_eco_r<r+1>.odb, up to ECO_ROUNDS repairs. A repair changes the wires it reroutes, so each round is
# judged on its own extraction, and a repair toward the aim can leave a round worse than the one before it.
# When no round reaches the aim, the stage keeps the clean round with the most setup slack, and the log
# says which and why; when no round is clean, it names the last round's misses in its last line and in
# 5_4_eco_rounds.log, writes no 5_route.odb, and fails.
#
# Each repair session first trims the skew to ECO_SKEW_MARGIN under the aim (flow/clock_trim.tcl), since
# the route of the trim's buffers moves the extracted skew by some picoseconds, and repairs setup up to
# ECO_SETUP_MARGIN, while a round is judged clean from 0 ns of setup.
#
# Environment: ORFS (the flow's make command), RESULTS and LOGS (its results and log folders), ROUTED (the
# routed database), ECO_ROUNDS (repairs at most, 3 by default: a repair round takes about 13 minutes at six
# threads, and a later one runs only when the round before is not clean or under the setup aim; the first
# build of release 1.6's RTL was still 0.15 ns short after two), ECO_SKEW_AIM
# (0.55 ns by default, the aim after the ECO stage, under the specification's 0.6 ns), ECO_SKEW_MARGIN
# (0.05 ns by default), ECO_SETUP_AIM (0.20 ns by default, the release's aim at slow), ECO_SETUP_MARGIN
# (0.25 ns by default: sign-off read the write-back of release 1.4's candidate at exactly the 0.20 ns that
# this stage had sized it to on its own extraction), ECO_CAP_MARGIN
# (percent of its capacitance limit within which a driver is sized up as a miss, 3 by default: sign-off read
# a net 0.2 fF over its 300 fF limit that this stage's extraction had put just under it).
set -euo pipefail
rounds=${ECO_ROUNDS:-3}
export ECO_CAP_MARGIN=${ECO_CAP_MARGIN:-3}
export ECO_SKEW_AIM=${ECO_SKEW_AIM:-0.55}
export ECO_SKEW_MARGIN=${ECO_SKEW_MARGIN:-0.05}
export ECO_SETUP_AIM=${ECO_SETUP_AIM:-0.20}
export ECO_SETUP_MARGIN=${ECO_SETUP_MARGIN:-0.25}
: "${ORFS:?}" "${RESULTS:?}" "${LOGS:?}" "${ROUTED:?}"
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$LOGS"
log=$LOGS/5_4_eco_rounds.log
: > "$log"
start=$(date +%s)

note() {
    echo "eco.sh: $*" | tee -a "$log"
}

fail() {
    echo "eco.sh: $*" | tee -a "$log" >&2
    exit 1
}

minutes() {
    awk -v s=$(($(date +%s) - start)) 'BEGIN { printf "%.1f", s / 60 }'
}

figure() { # file key
    local value
    value=$(awk -v k="$2" '$1 == k { print $2 }' "$1")
    if [[ ! $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
        fail "no figure $2 in $1"
    fi
    echo "$value"
}

below() { # a b: true when a < b
    awk -v a="$1" -v b="$2" 'BEGIN { exit !(a < b) }'
}

note "skew aim $ECO_SKEW_AIM ns, trim to $ECO_SKEW_MARGIN ns under it, setup aim $ECO_SETUP_AIM ns, setup repair margin $ECO_SETUP_MARGIN ns, at most $rounds repairs"
rm -f "$RESULTS"/5_4_eco_r*.odb "$RESULTS"/5_4_eco_r*.spef "$RESULTS"/5_4_eco_r*.figures "$RESULTS/5_route.odb"
cp "$ROUTED" "$RESULTS/5_4_eco_r0.odb"
round=0
kept=
kept_setup=
while :; do
    cp "$RESULTS/5_4_eco_r$round.odb" "$RESULTS/5_4_eco_in.odb"
    ECO_ROUND=$round eval "$ORFS run RUN_SCRIPT=$here/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_r$round" ||
        fail "the extraction of round $round failed"
    figures=$RESULTS/5_4_eco_r$round.figures
    setup=$(figure "$figures" setup)
    hold=$(figure "$figures" hold)
    slew=$(figure "$figures" slew)
    cap=$(figure "$figures" cap)
    fanout=$(figure "$figures" fanout)
    skew=$(figure "$figures" skew)
    note "round $round: setup $setup ns, hold $hold ns, $slew slew, $cap capacitance and $fanout fanout misses, clk skew $skew ns"

    misses=()
    if below "$setup" 0; then misses+=("setup $setup ns"); fi
    if below "$hold" 0; then misses+=("hold $hold ns"); fi
    if [[ $slew -gt 0 ]]; then misses+=("$slew slew misses"); fi
    if [[ $cap -gt 0 ]]; then misses+=("$cap capacitance misses"); fi
    if [[ $fanout -gt 0 ]]; then misses+=("$fanout fanout misses"); fi
    if below "$ECO_SKEW_AIM" "$skew"; then misses+=("clk skew $skew ns above its aim $ECO_SKEW_AIM ns"); fi
    if [[ ${#misses[@]} -eq 0 ]] && ! below "$setup" "$ECO_SETUP_AIM"; then
        note "round $round is clean"
        kept=$round
        break
    fi
    if [[ ${#misses[@]} -eq 0 ]] && { [[ -z $kept ]] || below "$kept_setup" "$setup"; }; then
        kept=$round
        kept_setup=$setup
    fi
    if [[ $round -ge $rounds ]]; then
        if [[ -n $kept ]]; then
            if [[ $kept -ne $round ]]; then
                joined=$(printf '%s, ' "${misses[@]:-setup $setup ns}")
                note "round $round is worse than round $kept: ${joined%, }"
            fi
            note "round $kept is the clean round with the most setup slack, $kept_setup ns, under the aim $ECO_SETUP_AIM ns ($rounds repairs made)"
            break
        fi
        joined=$(printf '%s, ' "${misses[@]}")
        fail "FAIL round $round not clean: ${joined%, } ($rounds repairs made, $(minutes) minutes)"
    fi
    cp "$RESULTS/5_4_eco_r$round.odb" "$RESULTS/5_4_eco_in.odb"
    ECO_ROUND=$round eval "$ORFS run RUN_SCRIPT=$here/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_r$round" ||
        fail "the repair of round $round failed"
    if [[ ! -f $RESULTS/5_4_eco_r$((round + 1)).odb ]]; then
        fail "the repair of round $round wrote no database"
    fi
    round=$((round + 1))
done
note "round $kept is kept ($(minutes) minutes)"
cp "$RESULTS/5_4_eco_r$kept.odb" "$RESULTS/5_route.odb"
