#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# cell_models.sh: kit cell models for gate-level simulation, all flavours
# ---------------------------------------------------------------------------
# Writes run-time copies into the folder given, outside the repository.
set -euo pipefail

out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
lefs=$FLOW_HOME/platforms/asap7/lef
mkdir -p "$out"
rm -f "$out"/*.v

# UDPs, once
# Every model file of the kit repeats the same primitives.
awk '/^primitive /{ name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1 }
     /^primitive /,/^endprimitive/{ if (keep) print }' "$models"/asap7sc7p5t_SEQ_RVT_TT_*.v > "$out/primitives.v"

# One copy of each model file for each threshold flavour
# The kit models only the RVT flavour. The other flavours have the same function under another suffix. The
# project's own clock gate model replaces the kit's ICGx1_ASAP7_75t_R.
for file in "$models"/asap7sc7p5t_*.v; do
    base=$(basename "$file" .v)
    for flavour in R L SL; do
        awk -v flavour="$flavour" '/^primitive /{ skip = 1 }
             /^module ICGx1_ASAP7_75t_R / && flavour == "R" { skip = 1 }
             !skip { print }
             /^endprimitive/ || (/^endmodule/ && skip) { skip = 0 }' "$file" \
            | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" > "$out/${base}_${flavour}.v"
    done
done

# Physical cells
# Fill, decap and taps have supply pins only, so each is an empty module.
awk '/^MACRO /{ name = $2 } /CLASS CORE (SPACER|WELLTAP)/{ print "module " name ";\nendmodule" }' \
    "$lefs"/asap7sc7p5t_28_{R,L,SL}_1x_*.lef > "$out/physical.v"

count=$(grep -c '^module' "$out"/*.v | awk -F: '{ total += $2 } END { print total }')
if [ "$count" -lt 600 ]; then
    echo "ERROR cell_models.sh: only $count cell models written to $out"
    exit 2
fi
echo "cell models: $count modules in $out"
