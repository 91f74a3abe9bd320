#!/usr/bin/env bash
# The WINDOW_PHASE reset value changed on spare cells in metal only, on the base's final database.
set -euo pipefail
work=$OUT/eco
mkdir -p "$work" "$RESULTS"
openroad="openroad -no_splash -threads $NUM_CORES -exit"

# the base the change starts from
sha256sum "$BASE_ODB" "$BASE_GDS" | tee "$work/base.sha256"
if ! (cd "$(dirname "$BASE_ODB")" && sed 's|  .*/|  |' "$CURDIR/$BASE_HASHES" | sha256sum --quiet -c -); then
    echo "the base differs from $BASE_HASHES, so it is judged by its own sign-off report"
    grep -q '"verdict": "SIGNOFF PASS"' "$BASE_REPORT" || {
        echo "FAIL no SIGNOFF PASS of the rebuilt base in $BASE_REPORT"
        exit 1
    }
fi

# Netlist edit, then routing with every other net held. A held neighbour in a violation that is wired
# only on the routing layers is released and routed again in the next run; a spare cell whose pin the
# router cannot reach is left out of the next attempt.
: > "$work/excluded.txt"
: > "$work/released.txt"
for attempt in 1 2 3; do
    BASE_ODB=$BASE_ODB EDIT_ODB=$work/edit.odb EDIT_DEF=$work/edit.def TOUCHED=$work/touched.txt KEEP_WIRES=0 \
        EXCLUDED=$work/excluded.txt USED_SPARES=$work/used.txt \
        $openroad eco/window_phase_edit.tcl > "$work/edit.log" 2>&1 || { tail -20 "$work/edit.log"; exit 1; }
    grep -E '^(register|timed reset|spares|reset|bit|left|touched nets)' "$work/edit.log"
    python3 eco/def_patches.py "$work/edit.def" "$work/patches.txt"
    for run in 1 2 3; do
        log=$work/route_${attempt}_$run.log
        EDIT_DEF=$work/edit.def TOUCHED=$work/touched.txt PATCHES=$work/patches.txt ROUTE_DRC=$work/route_drc.rpt \
            RELEASED=$work/released.txt RELEASABLE=$work/releasable.txt USED_SPARES=$work/used.txt \
            BLOCKED_SPARES=$work/blocked.txt ROUTED_DEF=$work/scratch.def GUIDES=$work/guides.txt \
            $openroad eco/window_phase_route.tcl > "$log" 2>&1 || { tail -20 "$log"; exit 1; }
        violations=$(grep -c 'violation type' "$work/route_drc.rpt" || true)
        echo "attempt $attempt, route run $run: $(grep -c . "$work/released.txt" || true) neighbours released, $violations violations"
        grep -E '^held neighbour' "$log" || true
        if [ "$violations" -eq 0 ]; then
            break
        fi
        cat "$work/released.txt" "$work/releasable.txt" | grep . | sort -u > "$work/released.next" || true
        if cmp -s "$work/released.next" "$work/released.txt"; then
            break
        fi
        mv "$work/released.next" "$work/released.txt"
    done
    if [ "$violations" -eq 0 ]; then
        break
    fi
    cat "$work/excluded.txt" "$work/blocked.txt" | grep . | sort -u > "$work/excluded.next" || true
    if cmp -s "$work/excluded.next" "$work/excluded.txt"; then
        break
    fi
    echo "attempt $attempt: spares left out next: $(tr '\n' ' ' < "$work/blocked.txt")"
    mv "$work/excluded.next" "$work/excluded.txt"
done
if [ "$violations" -ne 0 ]; then
    echo "FAIL $violations routing violations left, see $work/route_drc.rpt"
    exit 1
fi

# wires back into the database
cat "$work/touched.txt" "$work/released.txt" | grep . > "$work/rerouted.txt"
python3 eco/def_wires.py "$work/scratch.def" "$work/rerouted.txt" "$work/wires.txt"
EDIT_ODB=$work/edit.odb WIRES=$work/wires.txt GUIDES=$work/guides.txt ECO_ODB=$RESULTS/6_1_fill.odb \
    $openroad eco/window_phase_splice.tcl > "$work/splice.log" 2>&1 || { tail -20 "$work/splice.log"; exit 1; }
grep -E '^(wires|guides)' "$work/splice.log"

for sdc in 5_route.sdc 6_1_fill.sdc; do
    cp "$BASE_RESULTS/6_final.sdc" "$RESULTS/$sdc"
done

# timing on its own extraction, then the flow's final report and GDS
REROUTED=$work/rerouted.txt eval "$ORFS run RUN_SCRIPT=$CURDIR/eco/window_phase_timing.tcl RUN_LOG_NAME_STEM=6_1_window_phase"
eval "$ORFS do-6_final.sdc do-6_report do-gds"
cp "$RESULTS/6_final.odb" "$OUT/final.odb"
cp "$RESULTS/6_final.gds" "$OUT/final.gds"
