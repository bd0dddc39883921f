#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# models.sh: tile models against the routed tile, and flat paths
# ---------------------------------------------------------------------------
# Usage: models.sh HANDOFF OUT
# The environment gives HANDOFF_TIMER, HANDOFF_MODEL_LIMIT_PS, PYTHON and FLOW_HOME. Exit status 1 is a
# miss, 2 a comparison that could not run.

set -u
handoff=${1:?usage: models.sh HANDOFF OUT}
out=${2:?usage: models.sh HANDOFF OUT}
here=$(cd "$(dirname "$0")" && pwd)
: "${HANDOFF_TIMER:?}" "${HANDOFF_MODEL_LIMIT_PS:?}" "${PYTHON:?}" "${FLOW_HOME:?}"
status=0

fail() { [ "$status" -lt "$1" ] && status=$1; }

timer() {
    local log=$1
    shift
    if ! env "$@" $HANDOFF_TIMER "$script" > "$log" 2>&1; then
        grep '^ERROR' "$log" || tail -3 "$log"
        echo "ERROR $script could not run; see $log"
        fail 2
        return 1
    fi
}

rm -rf "$out"
mkdir -p "$out"

# Boundary arcs at each corner, without and with the port drivers
script=$here/model_boundary.tcl
for drivers in 0 1; do
    label=$([ $drivers = 1 ] && echo driven || echo bare)
    for corner in slow typical fast; do
        for view in layout model; do
            timer "$out/${view}_${label}_$corner.log" HANDOFF_DIR="$handoff" HANDOFF_VIEW=$view HANDOFF_CORNER=$corner \
                HANDOFF_DRIVERS=$drivers HANDOFF_FIGURES="$out/${view}_${label}_$corner.tsv" || continue 2
        done
        echo "== boundary, $label ports, $corner"
        "$PYTHON" "$here/compare_boundary.py" $corner "$out/layout_${label}_$corner.tsv" "$out/model_${label}_$corner.tsv" \
            --limit-ps "$HANDOFF_MODEL_LIMIT_PS"
        fail $?
    done
done

# Worst paths of the top, flat and with the models: setup at the slow corner, hold at the fast
script=$here/flat_paths.tcl
for check in "slow max" "fast min"; do
    set -- $check
    echo "== paths, $1 corner, $2 delay"
    for view in flat model; do
        timer "$out/paths_${view}_$1.log" HANDOFF_DIR="$handoff" HANDOFF_VIEW=$view HANDOFF_CORNER=$1 HANDOFF_SIDE=$2 \
            HANDOFF_WINDOW_PS=200 && grep -E '^(FIGURE|PATH)' "$out/paths_${view}_$1.log"
    done
done

exit $status
