#!/usr/bin/env bash
# ============================================================================
# gate_sim.sh    Build and run one four-state netlist test
# ============================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
models=$repo/rtl/models

if [ $# -ge 2 ] && [ "$1" = "--models" ]; then
    models=$2
    shift 2
fi

if [ $# -lt 4 ]; then
    echo "usage: $0 [--models DIR] power_cycle|reset_x|bist TOP_NETLIST PART_NETLIST OUT_DIR [+PLUSARG...]" >&2
    exit 2
fi

test_name=$1
top_netlist=$2
part_netlist=$3
out_dir=$4
shift 4
plusargs=("$@")
for plusarg in "${plusargs[@]}"; do
    if [ "${plusarg:0:1}" != "+" ]; then
        echo "gate_sim: $plusarg is not a plusarg" >&2
        exit 2
    fi
done

case $test_name in
    power_cycle|reset_x|bist) ;;
    *) echo "gate_sim: unknown test $test_name" >&2; exit 2 ;;
esac

for file in "$top_netlist" "$part_netlist"; do
    if [ ! -s "$file" ]; then
        echo "gate_sim: netlist $file is missing" >&2
        exit 1
    fi
done

for model in fakeram7_128x64 fakeram7_256x32 fakeram_256x128; do
    if [ ! -s "$models/$model.v" ]; then
        echo "gate_sim: SRAM model $models/$model.v is missing" >&2
        exit 1
    fi
done

if [ "$models" != "$repo/rtl/models" ]; then
    echo "gate_sim: SRAM models from $models"
fi

for tool in iverilog vvp timeout awk; do
    if ! command -v $tool > /dev/null; then
        echo "gate_sim: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$out_dir"
log=$out_dir/$test_name.log
never_known=$out_dir/never_known.txt
rm -f "$log" "$out_dir/sim.vvp" "$never_known"
started=$(date +%s)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

"$repo/scripts/netlist_cells.sh" "$out_dir" > "$out_dir/cells.out"

# ----------------------------------------------------------------------------
# Register lists and supply tasks
# ----------------------------------------------------------------------------

awk -v top_file="$top_netlist" -v part_file="$part_netlist" -f "$repo/tb/gate/ulc_gate_netlist.awk" \
    > "$out_dir/ulc_gate_netlist.vh"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$out_dir/sim.vvp" -s ulc_gate_tb -I "$out_dir" \
    "$out_dir/cells.v" "$models"/*.v "$top_netlist" "$part_netlist" \
    "$repo/tb/gate/ulc_gate_tb.v" > "$out_dir/build.log" 2>&1 \
    || { tail -n 20 "$out_dir/build.log"; echo "gate_sim: build failed" >&2; exit 1; }
built=$(date +%s)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

status=0
timeout 1800 vvp -n "$out_dir/sim.vvp" +test="$test_name" +case="$repo/tests/cases/workload" \
    +never_known="$never_known" "${plusargs[@]}" > "$log" 2>&1 || status=$?
finished=$(date +%s)

grep -E '^(GATE|fault|power-up|case|bist|  |combined|top registers|partition reset|reset|snapshot)' "$log" || true

# Registers never known, grouped by name without the bit index
if [ -s "$never_known" ]; then
    echo "gate_sim: $(wc -l < "$never_known") top registers never known, largest groups:"
    sed -E 's/\$_[A-Z0-9_]+_$//; s/\[[0-9]+\]$//' "$never_known" | sort | uniq -c | sort -rn | head -n 12
fi
echo "gate_sim: $test_name build $((built - started)) s, run $((finished - built)) s"

if [ $status -ne 0 ]; then
    echo "gate_sim: vvp exit status $status" >&2
    exit 1
fi
if [ "$(grep -c '^GATE PASS' "$log")" != 1 ] || grep -q '^GATE FAIL' "$log"; then
    echo "gate_sim: $test_name did not pass" >&2
    exit 1
fi
