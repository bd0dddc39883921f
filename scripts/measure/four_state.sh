#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# four_state.sh: four-state run in which no control output stays unknown
# ---------------------------------------------------------------------------
set -uo pipefail

cannot_run() {
    echo "ERROR $1"
    exit 2
}

for name in MEASURE_OUT MEASURE_SIM MEASURE_XCHECK_FILES MEASURE_XCHECK_TOP MEASURE_PERIOD_NS MEASURE_XCHECK_LIMIT_NS; do
    [ -n "${!name:-}" ] || cannot_run "$name is not set"
done
out=$MEASURE_OUT/xcheck
mkdir -p "$out"
for file in $MEASURE_XCHECK_FILES; do
    [ -r "$file" ] || cannot_run "missing file $file"
done

for file in $MEASURE_XCHECK_FILES; do
    realpath "$file"
done > "$out/files.f"

# A bench that waits for a control output that never becomes known would run on forever.
limit_ps=$((MEASURE_XCHECK_LIMIT_NS * 1000))
MEASURE_SIM_STOP_PS=$limit_ps $MEASURE_SIM run "$out/run.log" "$out/files.f" "$MEASURE_XCHECK_TOP" \
    "+period_ns=$MEASURE_PERIOD_NS"
status=$?
if [ $status -eq 124 ]; then
    cannot_run "the simulator did not finish; see $out/run.log"
fi
if [ $status -eq 3 ]; then
    echo "MISS four_state $MEASURE_XCHECK_TOP had not finished after $MEASURE_XCHECK_LIMIT_NS ns; see $out/run.log"
    exit 1
fi

# The bench's last line decides. A run in which the bench printed nothing did not build or start.
grep -E '^FIGURE' "$out/run.log.bench"
last=$(tail -1 "$out/run.log.bench")
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "PASS four_state last line of $MEASURE_XCHECK_TOP is BENCH PASS"
    exit 0
fi
if [ ! -s "$out/run.log.bench" ]; then
    tail -5 "$out/run.log"
    cannot_run "$MEASURE_XCHECK_TOP printed nothing (status $status); see $out/run.log"
fi
tail -5 "$out/run.log.bench" | sed -e 's/^/  /'
echo "MISS four_state last line of $MEASURE_XCHECK_TOP is '$last' (status $status); see $out/run.log"
exit 1
