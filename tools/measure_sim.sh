#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# measure_sim.sh: poppy runs for the project's own measurements
# ---------------------------------------------------------------------------
# Every run is four-state. -nospecify serves the kit's cell models, whose
# specify blocks would otherwise drive their delayed inputs.
set -uo pipefail

verb=$1
log=$2
list=$3
top=$4
shift 4

threads=${MEASURE_THREADS:-4}
common=(sim -nospecify --timescale 1ns/1ps --threads "$threads" -f "$list" --top "$top")

case $verb in
    # whole run: run LOG FILELIST TOP [PLUSARGS]
    run)
        poppy "${common[@]}" "$@" > "$log" 2>&1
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
        poppy "${common[@]}" --activity "$saif" --activity-scope "$scope" --activity-from "$from" \
            -timeout "$to" --status "$status" --status-ended "$@" > "$log" 2>&1
        if ! grep -qx "timeout $to" "$status" 2>/dev/null; then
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
