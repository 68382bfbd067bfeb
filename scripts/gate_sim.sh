#!/usr/bin/env bash
# ============================================================================
# gate_sim.sh    Build and run one four-state netlist test
# ============================================================================

set -euo pipefail

if [ $# -lt 4 ]; then
    echo "usage: $0 power_cycle|reset_x|bist TOP_NETLIST PART_NETLIST OUT_DIR [+PLUSARG...]" >&2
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
repo=$(cd "$(dirname "$0")/.." && pwd)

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

for tool in iverilog vvp timeout awk; do
    if ! command -v $tool > /dev/null; then
        echo "gate_sim: $tool not found" >&2
        exit 1
    fi
done

mkdir -p "$out_dir"
log=$out_dir/$test_name.log
rm -f "$log" "$out_dir/sim.vvp"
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
    "$out_dir/cells.v" "$repo"/rtl/models/*.v "$top_netlist" "$part_netlist" \
    "$repo/tb/gate/ulc_gate_tb.v" > "$out_dir/build.log" 2>&1 \
    || { tail -n 20 "$out_dir/build.log"; echo "gate_sim: build failed" >&2; exit 1; }
built=$(date +%s)

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

status=0
timeout 1800 vvp -n "$out_dir/sim.vvp" +test="$test_name" +case="$repo/tests/cases/workload" \
    "${plusargs[@]}" > "$log" 2>&1 || status=$?
finished=$(date +%s)

grep -E '^(GATE|power-up|case|bist|  |combined|top registers)' "$log" || true
echo "gate_sim: $test_name build $((built - started)) s, run $((finished - built)) s"

if [ $status -ne 0 ]; then
    echo "gate_sim: vvp exit status $status" >&2
    exit 1
fi
if [ "$(grep -c '^GATE PASS' "$log")" != 1 ] || grep -q '^GATE FAIL' "$log"; then
    echo "gate_sim: $test_name did not pass" >&2
    exit 1
fi
