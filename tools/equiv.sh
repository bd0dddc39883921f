#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh: eqcheck of a placed netlist against the RTL
# ---------------------------------------------------------------------------
# Words: top, netlist, work folder, RTL files, parameters, synthesis stages folder, reset (port=level).
set -euo pipefail

top=$1
netlist=$2
work=$3
files=$4
params=$5
stages=$6
reset=${7%%=*}
reset_level=${7##*=}

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in"/*
platform=$FLOW_HOME/platforms/asap7

lib_files=$(ls $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib* | sort \
    | awk -F_ '{key = $2 "_" $3; if (!(key in seen)) { seen[key] = 1; print } }')

# Reference without the scan outputs
lib_words=()
for lib in $lib_files; do
    lib_words+=(--lib "$lib")
done
param_words=()
for param in $params; do
    param_words+=(-G "$param")
done
gatesyn ref --top "$top" "${lib_words[@]}" "${param_words[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/findings.txt" $files \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy with the scan outputs made inner wires
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [p.strip() for p in head.group(1).split(",") if p.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", lambda m: "wire" + (m.group(1) or "") + " scan_out;", text)
open(target, "w").write(text)
PY

# Hints from synthesis
cp -r "$stages" "$work/in/stages"

libs=$(printf "'%s'\n" $lib_files | paste -sd, -)
# Values that the RTL leaves open (x, reads past an end) may take any value in the netlist
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/findings.txt"; then
    golden_x=dont_care
fi

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
reset: {$reset: $reset_level}
reset_cycles: 2
coarse_cells: true
clock: ['clk_core']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 900
threads: 4
YAML

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
if [ "$status" -ne 0 ]; then
    echo "equivalence of $top: exit $status, not proved"
    exit 1
fi
echo "equivalence of $top: proved"
