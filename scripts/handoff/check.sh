#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check.sh: read-back of the hand-off views in a scratch folder
# ---------------------------------------------------------------------------
# Usage: check.sh HANDOFF SCRATCH SIGNOFF
# The environment gives HANDOFF_TIMER (the timing session's command, to which the script is appended),
# HANDOFF_TOLERANCE_PS, KLAYOUT_PYTHON, PYTHON and FLOW_HOME. HANDOFF_SIGNOFF_<level> may name the sign-off
# run of a level where it is not the level's own name. Exit status 1 is a miss, 2 a check that could not run.

set -u
handoff=${1:?usage: check.sh HANDOFF SCRATCH SIGNOFF}
scratch=${2:?usage: check.sh HANDOFF SCRATCH SIGNOFF}
signoff=${3:?usage: check.sh HANDOFF SCRATCH SIGNOFF}
here=$(cd "$(dirname "$0")" && pwd)
: "${HANDOFF_TIMER:?}" "${HANDOFF_TOLERANCE_PS:?}" "${KLAYOUT_PYTHON:?}" "${PYTHON:?}" "${FLOW_HOME:?}"

levels="rcp_tile komarno_rcp"
modes="func shift"
corners="slow typical fast"
status=0

fail() { [ "$status" -lt "$1" ] && status=$1; }

# $(run name log command...): shows the verdicts, and fails on a miss or on a run without verdicts
run() {
    local name=$1 log=$2
    shift 2
    "$@" > "$log" 2>&1
    local code=$?
    grep -E '^(PASS|MISS|FIGURE|ERROR)' "$log"
    if [ $code -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q '^MISS' "$log"; then return 0; fi
    if [ $code -eq 1 ] && grep -q '^MISS' "$log"; then fail 1; return 1; fi
    tail -3 "$log"
    echo "ERROR $name could not run (status $code); see $log"
    fail 2
}

# Copy
# Only the copy and the kit are read from here on.
rm -rf "$scratch"
mkdir -p "$scratch/logs"
if ! cp -r "$handoff" "$scratch/views"; then
    echo "ERROR cannot copy $handoff"
    exit 2
fi
views=$scratch/views
logs=$scratch/logs

# File list
if [ ! -f "$views/files.txt" ]; then
    echo "MISS files     $handoff has no files.txt"
    fail 1
else
    listed=0 wrong=0
    while read -r path size sum; do
        listed=$((listed + 1))
        if [ ! -f "$views/$path" ]; then
            echo "MISS files     $path is listed but missing"; wrong=$((wrong + 1))
        elif [ "$(stat -c %s "$views/$path")" != "$size" ] || [ "$(sha256sum "$views/$path" | cut -d' ' -f1)" != "$sum" ]; then
            echo "MISS files     $path differs from its listed size or checksum"; wrong=$((wrong + 1))
        fi
    done < <(grep -v '^#' "$views/files.txt")
    unlisted=$(cd "$views" && find . -type f ! -name files.txt | sed 's|^\./||' | while read -r path; do
        grep -q "^  $path " files.txt || echo "$path"; done)
    for path in $unlisted; do echo "MISS files     $path is not listed"; wrong=$((wrong + 1)); done
    if [ $wrong -eq 0 ] && [ $listed -gt 0 ]; then echo "PASS files     $listed files as listed"; else fail 1; fi
fi

# Timing at each level, mode and corner, one session each
for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            signoff_name=HANDOFF_SIGNOFF_$level
            if ! figures=$("$PYTHON" "$here/signoff_slack.py" "$signoff/${!signoff_name:-$level}/report.json" $mode $corner); then
                echo "ERROR no sign-off figures for $level $mode $corner"
                fail 2
                continue
            fi
            read -r setup hold <<< "$figures"
            echo "== $level $mode $corner"
            run "read-back of $level $mode $corner" "$logs/read_back_${level}_${mode}_$corner.log" \
                env HANDOFF_DIR="$views" HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
                HANDOFF_SIGNOFF_SETUP_PS=$setup HANDOFF_SIGNOFF_HOLD_PS=$hold \
                $HANDOFF_TIMER "$here/read_back.tcl"
        done
    done
done

# Layout and models
echo "== GDS and models"
run "GDS of komarno_rcp" "$logs/gds_komarno_rcp.log" "$KLAYOUT_PYTHON" "$here/check_gds.py" \
    "$views/komarno_rcp/komarno_rcp.gds" --top komarno_rcp --count rcp_tile=8 --count 'fake*=10'
run "GDS of rcp_tile" "$logs/gds_rcp_tile.log" "$KLAYOUT_PYTHON" "$here/check_gds.py" \
    "$views/rcp_tile/rcp_tile.gds" --top rcp_tile --count rcp_tile=0 --count 'fake*=0'
for level in $levels; do
    run "models of $level" "$logs/models_$level.log" "$PYTHON" "$here/check_models.py" "$views/$level" $level
done

# Slack table
echo "== Read-back against sign-off, ps"
printf '%-12s %-6s %-5s %9s %9s %7s %9s %9s %7s\n' level mode corner setup sign-off diff hold sign-off diff
for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            log=$logs/read_back_${level}_${mode}_$corner.log
            [ -f "$log" ] || continue
            awk -v l=$level -v m=$mode -v c=$corner '
                $1 == "FIGURE" && $5 == "setup" { s = $6; so = $8; sd = $10 }
                $1 == "FIGURE" && $5 == "hold" { h = $6; ho = $8; hd = $10 }
                END { if (s != "") printf "%-12s %-6s %-5s %9s %9s %7s %9s %9s %7s\n", l, m, c, s, so, sd, h, ho, hd }' "$log"
        done
    done
done

case $status in
    0) echo "hand-off read back: every check passed" ;;
    1) echo "hand-off read back: MISSES above" ;;
    *) echo "hand-off read back: some checks could not run" ;;
esac
exit $status
