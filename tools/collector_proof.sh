#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# collector_proof.sh: eqcheck of two rcp_collector versions at their ports
# ---------------------------------------------------------------------------
# Words: golden rcp_collector.sv, candidate rcp_collector.sv, work folder, threads.
set -euo pipefail

golden_source=$(realpath "$1")
candidate_source=$(realpath "$2")
work=$3
threads=${4:-4}
root=$(pwd)
common="$root/rtl/rcp_clock_gate.sv $root/rtl/rcp_bin_fifo.sv"
start=$(date +%s)

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/synth" "$work"/*.log "$work"/*.json "$work"/*.yaml
mkdir -p "$work/in"
platform=$FLOW_HOME/platforms/asap7

lib_files=$(ls $platform/lib/NLDM/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{RVT,LVT,SLVT}_SS_nldm_*.lib* | sort \
    | awk -F_ '{key = $2 "_" $3; if (!(key in seen)) { seen[key] = 1; print } }')
lib_words=()
for lib in $lib_files; do
    lib_words+=(--lib "$lib")
done
libs=$(printf "'%s'\n" $lib_files | paste -sd, -)

# References of both versions
for side in golden candidate; do
    source=${side}_source
    gatesyn ref --top rcp_collector "${lib_words[@]}" -o "$work/in/$side.v" --findings "$work/$side.findings" \
        $common "${!source}" > "$work/ref_$side.log" 2>&1 || { tail -20 "$work/ref_$side.log"; exit 1; }
done

# Candidate netlist
# The clock is the core clock at 833 ps. Its period steers only the mapping, not the function.
echo 'create_clock -name clk -period 833.0 [get_ports clk]' > "$work/collector.sdc"
printf '%s\n' $common "$candidate_source" > "$work/files.txt"
gatesyn "$root/tools/synth.tcl" top=rcp_collector out="$work/synth" sdc="$work/collector.sdc" \
    files="$work/files.txt" threads="$threads" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
cp "$work/synth/netlist.v" "$work/in/netlist.v"
cp -r "$work/synth/stages" "$work/in/stages"

# Jobs
# old: the golden RTL against the candidate netlist, new: the candidate RTL against the same netlist.
# Both start from two clocks of rst, with scan_en held low and the registers free.
write_job() {
    cat > "$work/$1.yaml" <<YAML
input_paths:
  - ['in/$2.v', 'in/$2.v.boxes']
  - ['in/netlist.v', 'in/$2.v.boxes']
verilog_design1_top: 'rcp_collector'
verilog_design2_top: 'rcp_collector'
liberty_files: [$libs]
mode: reset
golden_x: free
reset: {rst: 1}
reset_cycles: 2
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: '$1.json'
log_file: 'eqcheck_$1.log'
budget_wall_s: 900
threads: $threads
YAML
}
write_job old golden
write_job new candidate

# Proofs
cd "$work"
failed=""
for job in old new; do
    eqcheck --config $job.yaml > run_$job.log 2>&1 && status=0 || status=$?
    grep -m1 'Verdict:' run_$job.log | sed 's/.*Verdict: /  /' || true
    if [ "$status" -ne 0 ]; then
        grep -m1 'Found difference for' run_$job.log | sed 's/.*\[eqcheck\] /  /' || true
        echo "rcp_collector $job: exit $status, not proved"
        failed="${failed:+$failed }$job"
    else
        echo "rcp_collector $job: proved"
    fi
done
echo "collector proof: $(( $(date +%s) - start )) s"
if [ -n "$failed" ]; then
    echo "collector proof: FAIL ($failed)"
    exit 1
fi
echo "collector proof: PASS"
