#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh: shift simulation of every scan chain of a level
# ---------------------------------------------------------------------------
set -uo pipefail

cannot_run() {
    echo "ERROR $1"
    exit 2
}

here=$(dirname "$(realpath "$0")")
level=${1:-}
[ "$level" = rcp_tile ] || [ "$level" = komarno_rcp ] || cannot_run "level '$level' is neither rcp_tile nor komarno_rcp"
for name in MEASURE_OUT MEASURE_LAYOUT MEASURE_SIM MEASURE_CELLS MEASURE_MODELS MEASURE_TILE_NETLIST; do
    [ -n "${!name:-}" ] || cannot_run "$name is not set"
done
[ "$level" = rcp_tile ] || [ -n "${MEASURE_TOP_NETLIST:-}" ] || cannot_run "MEASURE_TOP_NETLIST is not set"
out=$MEASURE_OUT/scan/$level
mkdir -p "$out"

# Inputs
netlists=("$MEASURE_TILE_NETLIST")
if [ "$level" = komarno_rcp ]; then
    netlists=("$MEASURE_TOP_NETLIST" "$MEASURE_TILE_NETLIST")
fi
for file in "${netlists[@]}" $MEASURE_MODELS; do
    [ -r "$file" ] || cannot_run "missing file $file"
done
ls "$MEASURE_CELLS"/*.v > /dev/null 2>&1 || cannot_run "no cell models in $MEASURE_CELLS"

# Chains from the netlist
MEASURE_LEVEL=$level MEASURE_CHAINS=$out/chains.txt $MEASURE_LAYOUT "$here/scan_chains.tcl" > "$out/chains.log" 2>&1
status=$?
grep -E '^(FIGURE|PASS|MISS|ERROR)' "$out/chains.log"
if [ $status -eq 1 ]; then
    exit 1
elif [ $status -ne 0 ]; then
    grep -q '^ERROR' "$out/chains.log" || echo "ERROR the chain trace stopped; see $out/chains.log"
    exit 2
fi

# Shift simulation
{
    [ "$level" = komarno_rcp ] && echo "+define+LEVEL_TOP"
    for file in "${netlists[@]}" "$MEASURE_CELLS"/*.v $MEASURE_MODELS "$here/scan_shift_tb.sv"; do
        realpath "$file"
    done
} > "$out/files.f"
plusargs=$(awk '{ printf "+chain_length_%s=%s +chain_invert_%s=%s ", $1, $2, $1, $3 }' "$out/chains.txt")
$MEASURE_SIM run "$out/shift.log" "$out/files.f" scan_shift_tb $plusargs
status=$?

grep -E '^FIGURE' "$out/shift.log.bench" | sed -e "s/^FIGURE /FIGURE ${level}_/"
grep -E '^scan_shift_tb:' "$out/shift.log.bench" | head -20
last=$(tail -1 "$out/shift.log.bench")
if [ "$last" = "BENCH PASS" ] && [ $status -eq 0 ]; then
    echo "PASS ${level}_scan_shift every chain returned its pattern"
    exit 0
fi
if grep -q '^BENCH FAIL' "$out/shift.log.bench"; then
    echo "MISS ${level}_scan_shift a chain did not return its pattern; see $out/shift.log"
    exit 1
fi
echo "ERROR the shift simulation stopped (status $status); see $out/shift.log"
exit 2
