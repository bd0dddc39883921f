#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_sim.sh: poppy runs for the project's own measurements
# ---------------------------------------------------------------------------
set -uo pipefail

verb=$1
log=$2
list=$3
top=$4
shift 4

# Every run is four-state and without delays: -nospecify drops the kit models' path delays and timing
# checks.
threads=${MEASURE_THREADS:-4}
common=(sim -nospecify --timescale 1ns/1ps --threads "$threads" -f "$list" --top "$top")

# A run that hangs is stopped after MEASURE_SIM_WALL_S seconds, with status 124.
wall=(timeout "${MEASURE_SIM_WALL_S:-3600}")

# LOG.bench keeps what the bench printed, without the simulator's own messages.
bench_lines() {
    grep -v -E '^poppy: |:[0-9]+: (warning|note|error): |^ERROR: .*:[0-9]+: |^ +Time: [0-9]+ +Scope: |^\s*$' "$log" \
        > "$log.bench"
}

case $verb in
    # whole run: run LOG FILELIST TOP [PLUSARGS]
    # With MEASURE_SIM_STOP_PS set, the run ends there at the latest, and a run stopped there gives
    # status 3.
    run)
        status="$log.status"
        rm -f "$status"
        stop=()
        if [ -n "${MEASURE_SIM_STOP_PS:-}" ]; then
            stop=(-timeout "$MEASURE_SIM_STOP_PS" --status "$status" --status-ended)
        fi
        "${wall[@]}" poppy "${common[@]}" "${stop[@]}" "$@" > "$log" 2>&1
        result=$?
        bench_lines
        if grep -q '^timeout ' "$status" 2>/dev/null; then
            exit 3
        fi
        exit $result
        ;;

    # activity: activity LOG FILELIST TOP SAIF SCOPE FROM_PS TO_PS [PLUSARGS]
    # SCOPE is an instance path with '/'. The run stops at TO_PS, so the file covers exactly the window.
    # Times are in ticks, which are picoseconds under the bench's 1 ps precision.
    activity)
        saif=$1
        scope=${2//\//.}
        from=$3
        to=$4
        shift 4
        status="$log.status"
        rm -f "$saif" "$status"
        "${wall[@]}" poppy "${common[@]}" --activity "$saif" --activity-scope "$scope" --activity-from "$from" \
            -timeout "$to" --status "$status" --status-ended "$@" > "$log" 2>&1
        if ! grep -q "^timeout " "$status" 2>/dev/null; then
            echo "ERROR the activity run did not reach $to ps; see $log"
            exit 2
        fi
        if [ ! -s "$saif" ]; then
            echo "ERROR no activity written to $saif"
            exit 2
        fi
        ;;

    *)
        echo "ERROR measure_sim.sh: unknown verb $verb"
        exit 2
        ;;
esac
