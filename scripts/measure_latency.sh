#!/usr/bin/env bash
# ============================================================================
# measure_latency.sh    Weight latency, update and sweep time in RTL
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
# Settings
# ----------------------------------------------------------------------------

# The tests of MEASURE_SWEEP_TEST are judged on the sweep alone, because the
# latency and update checks need one full set of snapshots per DMRS symbol.
tests=${MEASURE_TEST-workload}
sweep_tests=${MEASURE_SWEEP_TEST:-}
[ -n "${tests// /}${sweep_tests// /}" ] || fail "MEASURE_TEST and MEASURE_SWEEP_TEST name no test"
latency_limit=${LATENCY_LIMIT:-24}
update_limit=${UPDATE_LIMIT:-2000}
sweep_limit=${SWEEP_LIMIT:-1280}
for limit in "$latency_limit" "$update_limit" "$sweep_limit"; do
    [[ $limit =~ ^[0-9]+$ ]] || fail "limit $limit is not a number of cycles"
done

# ----------------------------------------------------------------------------
# TRK_MULTS
# ----------------------------------------------------------------------------

# Verilator refuses a defparam below the bench's own instances ("defparam with
# more than one dot"), and ulc_top sets no parameter on ulc_part. The bench is
# therefore built from a copy of ulc_part.v whose default is changed, and the
# copy may differ from the RTL in that line only.
trk_mults=${TRK_MULTS:-3}
[[ $trk_mults =~ ^[3-6]$ ]] || fail "TRK_MULTS $trk_mults is not one of the accepted values 3 to 6"

out=${MEASURE_DIR:-build/measure/latency}/trk$trk_mults
mkdir -p "$out/rtl"
rm -rf "$out/obj"

part_rtl=rtl/part/ulc_part.v
part_copy=$out/rtl/ulc_part.v
grep -qx "$part_rtl" <<< "$sources" || fail "$part_rtl is not in $design"
sed -E "s/^( *parameter TRK_MULTS *= *)[0-9]+\$/\1$trk_mults/" "$part_rtl" > "$part_copy"
changed=$(diff "$part_rtl" "$part_copy" | grep -c '^>' || true)
grep -Eq "^ *parameter TRK_MULTS *= *$trk_mults\$" "$part_copy" && [ "$changed" -le 1 ] \
    || fail "TRK_MULTS could not be set in a copy of $part_rtl"
sources=$(sed "s|^$part_rtl\$|$part_copy|" <<< "$sources")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module ulc_measure_tb -Mdir "$out/obj" -o ulc_measure_tb \
    tb/measure/ulc_measure_tb.sv $sources $cells > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "the bench did not build (see $out/build.log)"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

declare -A limits=(
    [weight_latency_cycles]=$latency_limit
    [weight_latency_pin_cycles]=$latency_limit
    [dmrs_update_cycles]=$update_limit
    [sweep_cycles]=$sweep_limit
)

# judge TEST LOG FIGURES VERDICT
# Each figure is compared again here, so that a bench that prints a wrong
# verdict or no figure still fails.
judge() {
    local test_name=$1 log=$2 figures=$3 verdict=$4 status=0 name line value
    grep -q "^BENCH PASS" "$log" || { echo "measure_latency: the sign-off bench did not pass $test_name"; status=1; }
    ! grep -q "BENCH FAIL" "$log" || { echo "measure_latency: the sign-off bench failed $test_name"; status=1; }
    grep -qx "measure: partitions built with TRK_MULTS $trk_mults $trk_mults $trk_mults $trk_mults" "$log" \
        || { echo "measure_latency: $test_name was not built with TRK_MULTS $trk_mults"; status=1; }
    for name in $figures; do
        line=$(grep -E "^MEASURE $name " "$log" || true)
        if ! [[ $line =~ ^MEASURE\ $name\ +(-?[0-9]+)\ +limit\ +([0-9]+)\ +(PASS|FAIL) ]]; then
            echo "measure_latency: no figure $name in $test_name"
            status=1
            continue
        fi
        value=${BASH_REMATCH[1]}
        if [ "$value" -lt 0 ] || [ "$value" -gt "${limits[$name]}" ] || [ "${BASH_REMATCH[3]}" != PASS ]; then
            status=1
        fi
    done
    grep -qx "$verdict" "$log" || status=1
    return $status
}

failed=""
for test_name in $tests $sweep_tests; do
    if [[ " $sweep_tests " == *" $test_name "* ]]; then
        figures="sweep_cycles"
        verdict="MEASURE SWEEP PASS"
        shown="^(case|BENCH|MEASURE (sweep_cycles|SWEEP)|measure: (partition|TRK_MULTS|error at .*sweep))"
    else
        figures="weight_latency_cycles weight_latency_pin_cycles dmrs_update_cycles sweep_cycles"
        verdict="MEASURE PASS"
        shown="^(case|FIGURE|BENCH|measure:|MEASURE)"
    fi
    log=$out/$test_name.log
    status=0
    timeout 600 "$out/obj/ulc_measure_tb" +test="$test_name" +trk_mults="$trk_mults" \
        +latency_limit="$latency_limit" +update_limit="$update_limit" +sweep_limit="$sweep_limit" \
        +period_ns=1.25 > "$log" 2>&1 || status=$?

    echo "== $test_name, TRK_MULTS $trk_mults"
    grep -E "$shown" "$log" || true
    if [ "$status" -ne 0 ]; then
        echo "measure_latency: the $test_name run ended with status $status (see $log)"
        failed="$failed $test_name"
    elif ! judge "$test_name" "$log" "$figures" "$verdict"; then
        failed="$failed $test_name"
    fi
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ -n "$failed" ]; then
    fail "TRK_MULTS $trk_mults:$failed (limits $latency_limit, $update_limit and $sweep_limit cycles)"
fi
echo "measure_latency: PASS at TRK_MULTS $trk_mults:$(printf ' %s' $tests $sweep_tests)"
