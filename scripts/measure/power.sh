#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# power.sh: idle, partial and full-load power of the routed netlists
# ---------------------------------------------------------------------------
set -uo pipefail

cannot_run() {
    echo "ERROR $1"
    exit 2
}

here=$(dirname "$(realpath "$0")")
for name in MEASURE_OUT MEASURE_LAYOUT MEASURE_SIM MEASURE_TCL MEASURE_CELLS MEASURE_MODELS MEASURE_BENCH \
        MEASURE_BENCH_TOP MEASURE_PERIOD_NS MEASURE_TOP_NETLIST MEASURE_TILE_NETLIST MEASURE_TOP_SPEF \
        MEASURE_TILE_SPEF MEASURE_IDLE_MAX_PCT MEASURE_PARTIAL_MAX_PCT MEASURE_REPORT_TILE; do
    [ -n "${!name:-}" ] || cannot_run "$name is not set"
done
out=$MEASURE_OUT/power
mkdir -p "$out"

# Results of an earlier run must not outlive a failed one
for load in workload partial idle; do
    rm -f "$out/$load.txt" "$out/$load.groups.txt" "$out/$load.report_power.txt"
done
for file in "$MEASURE_TOP_NETLIST" "$MEASURE_TILE_NETLIST" "$MEASURE_TOP_SPEF" "$MEASURE_TILE_SPEF" \
        $MEASURE_MODELS $MEASURE_BENCH; do
    [ -r "$file" ] || cannot_run "missing file $file"
done
ls "$MEASURE_CELLS"/*.v > /dev/null 2>&1 || cannot_run "no cell models in $MEASURE_CELLS"

# A time that the bench printed as 'FIGURE NAME NS', in whole picoseconds
printed_ps() {
    awk -v name="$2" '$1 == "FIGURE" && $2 == name { printf "%d", $3 * 1000 + 0.5 }' "$1"
}

# Gate-level bench on the routed netlists
for file in "$MEASURE_TOP_NETLIST" "$MEASURE_TILE_NETLIST" "$MEASURE_CELLS"/*.v $MEASURE_MODELS $MEASURE_BENCH; do
    realpath "$file"
done > "$out/files.f"
scope=$MEASURE_BENCH_TOP/dut

for load in workload partial idle; do
    override=MEASURE_ACTIVITY_$load
    saif=${!override:-}
    window=""
    from=""

    # Activity over the bench's window for this load
    # A first run checks that the bench passes on the netlists and prints the window. The second stops at
    # the window's end, so that its activity covers exactly the window.
    if [ -z "$saif" ]; then
        saif=$out/$load.saif
        plusargs=("+test=$load" "+period_ns=$MEASURE_PERIOD_NS")
        $MEASURE_SIM run "$out/$load.log" "$out/files.f" "$MEASURE_BENCH_TOP" "${plusargs[@]}"
        status=$?
        if [ "$(tail -1 "$out/$load.log.bench")" != "BENCH PASS" ] || [ $status -ne 0 ]; then
            cannot_run "the bench's $load run does not pass on the netlists; see $out/$load.log"
        fi
        from=$(printed_ps "$out/$load.log.bench" "${load}_start_ns")
        to=$(printed_ps "$out/$load.log.bench" "${load}_end_ns")
        if [ -z "$from" ] || [ -z "$to" ] || [ "$to" -le "$from" ]; then
            cannot_run "the $load run prints no window (FIGURE ${load}_start_ns and ${load}_end_ns)"
        fi
        echo "FIGURE power_${load}_window_start_ns $(awk "BEGIN { printf \"%.3f\", $from / 1000 }")"
        $MEASURE_SIM activity "$out/$load.activity.log" "$out/files.f" "$MEASURE_BENCH_TOP" "$saif" "$scope" \
            "$from" "$to" "${plusargs[@]}" || cannot_run "no activity for $load; see $out/$load.activity.log"
        window=$((to - from))
    fi

    # Power of the load
    MEASURE_LOAD=$load MEASURE_SAIF=$saif MEASURE_SAIF_SCOPE=$scope MEASURE_WINDOW_PS=$window \
        MEASURE_WINDOW_START_PS=$from MEASURE_RESULT=$out/$load.txt \
        $MEASURE_LAYOUT "$here/power.tcl" > "$out/$load.power.log" 2>&1
    status=$?
    grep -E '^(FIGURE|ERROR|activity)' "$out/$load.power.log"
    if [ $status -ne 0 ]; then
        grep -q '^ERROR' "$out/$load.power.log" \
            || echo "ERROR the power session of $load stopped; see $out/$load.power.log"
        exit 2
    fi
done

# Ratios against full load
MEASURE_POWER_RESULTS=$out $MEASURE_TCL "$here/power_ratios.tcl"
