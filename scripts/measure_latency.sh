#!/usr/bin/env bash
# ============================================================================
# measure_latency.sh    Weight latency and DMRS update time in RTL
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "measure_latency: FAIL $*"
    exit 1
}

for command in verilator python3 timeout; do
    command -v "$command" > /dev/null || fail "$command is not installed"
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL, the sign-off bench and the SRAM models are taken from the design
# file, so that this bench builds what sign-off builds.
design=designs/ulc_top.json
[ -f "$design" ] || fail "$design is missing"
sources=$(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
files = design["files"] + design["bench"]["files"]
files += [macro["model"] for macro in design["macros"] if macro.get("model")]
print("\n".join(files))
EOF
) || fail "$design could not be read"

cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells="$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v $cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for file in $sources $cells tb/measure/ulc_measure_tb.sv; do
    [ -f "$file" ] || fail "$file is missing"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

out=${MEASURE_DIR:-build/measure/latency}
mkdir -p "$out"
rm -rf "$out/obj"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ulc_measure_tb -Mdir "$out/obj" -o ulc_measure_tb \
    tb/measure/ulc_measure_tb.sv $sources $cells > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "the bench did not build (see $out/build.log)"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# A case other than the workload can be named to see the checks react.
test_name=${MEASURE_TEST:-workload}
latency_limit=${LATENCY_LIMIT:-24}
update_limit=${UPDATE_LIMIT:-2000}

status=0
timeout 600 "$out/obj/ulc_measure_tb" +test="$test_name" +latency_limit="$latency_limit" \
    +update_limit="$update_limit" +period_ns=1.25 > "$out/run.log" 2>&1 || status=$?

grep -E "^(case|FIGURE|BENCH|measure:|MEASURE)" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status (see $out/run.log)"
grep -q "^BENCH PASS" "$out/run.log" || fail "the sign-off bench did not pass the $test_name run"
! grep -q "BENCH FAIL" "$out/run.log" || fail "the sign-off bench failed the $test_name run"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Each figure is compared again here, so that a bench that prints a wrong
# verdict or no figure still fails.
failed=0
for name in weight_latency_cycles weight_latency_pin_cycles dmrs_update_cycles; do
    line=$(grep -E "^MEASURE $name " "$out/run.log" || true)
    if ! [[ $line =~ ^MEASURE\ $name\ +(-?[0-9]+)\ +limit\ +([0-9]+)\ +(PASS|FAIL) ]]; then
        echo "measure_latency: no figure $name"
        failed=1
        continue
    fi
    value=${BASH_REMATCH[1]}
    limit=${BASH_REMATCH[2]}
    if [ "$value" -lt 0 ] || [ "$value" -gt "$limit" ] || [ "${BASH_REMATCH[3]}" != PASS ]; then
        failed=1
    fi
done
grep -q "^MEASURE PASS$" "$out/run.log" || failed=1

if [ "$failed" -ne 0 ]; then
    fail "weight latency or DMRS update (limits $latency_limit and $update_limit cycles)"
fi
echo "measure_latency: PASS"
