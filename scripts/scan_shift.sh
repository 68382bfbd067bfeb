#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Gate-level scan shift of the top or a partition
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

level=${1:-}
case $level in
    top | part) ;;
    *) echo "usage: $0 top|part" >&2; exit 2 ;;
esac

for command in iverilog vvp awk timeout; do
    command -v "$command" > /dev/null || fail "$command is not installed"
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

part_netlist=${PART_NETLIST:-build/ulc_part/6_final.v}
part_chains=${PART_CHAINS:-build/ulc_part/reports/scan_chains.tsv}
top_netlist=${TOP_NETLIST:-build/ulc_top/6_final.v}
top_chains=${TOP_CHAINS:-build/ulc_top/reports/scan_chains.tsv}
out=${SCAN_DIR:-build/scan_shift/$level}

inputs="$part_netlist $part_chains"
if [ "$level" = top ]; then
    inputs="$inputs $top_netlist $top_chains"
fi
for file in $inputs tb/gate/ulc_scan_tb.sv scripts/netlist_cells.sh; do
    [ -f "$file" ] || fail "$file is missing"
done
grep -q '^module ulc_part\b' "$part_netlist" || fail "$part_netlist has no module ulc_part"
if [ "$level" = top ]; then
    grep -q '^module ulc_top\b' "$top_netlist" || fail "$top_netlist has no module ulc_top"
    ! grep -q '^module ulc_part\b' "$top_netlist" || fail "$top_netlist defines ulc_part itself"
fi

mkdir -p "$out"
rm -f "$out"/scan.vvp "$out"/lengths.txt "$out"/build.log "$out"/run.log

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# chain_lengths TSV FIRST
# Prints the lengths of chains FIRST to FIRST+3. Positions must run from 0
# without a gap in every chain.
chain_lengths() {
    awk -F '\t' -v first="$2" '
        /^#/ { next }
        !header && $0 != "chain\tposition\tinstance" { bad = 1; exit }
        !header { header = 1; next }
        NF != 3 || $2 != count[$1] + 0 { bad = 1; exit }
        { count[$1]++ }
        END {
            if (bad || !header) exit 1
            for (chain = first; chain < first + 4; chain++) {
                if (!count[chain]) exit 1
                print count[chain]
            }
        }
    ' "$1"
}

part_lengths=$(chain_lengths "$part_chains" 0) || fail "$part_chains is not a chain list of chains 0 to 3"
lengths=$part_lengths
if [ "$level" = top ]; then
    top_lengths=$(chain_lengths "$top_chains" 16) || fail "$top_chains is not a chain list of chains 16 to 19"
    lengths=$(printf '%s\n' "$part_lengths" "$part_lengths" "$part_lengths" "$part_lengths" "$top_lengths")
fi
chains=$(echo "$lengths" | wc -l)
{
    echo "# Chain lengths for tb/gate/ulc_scan_tb.sv, written by scripts/scan_shift.sh"
    echo "$lengths"
} > "$out/lengths.txt"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

scripts/netlist_cells.sh "$out/cells" > "$out/cells.log" 2>&1 \
    || { tail -n 5 "$out/cells.log"; fail "no cell models (see $out/cells.log)"; }

defines=""
netlists=$part_netlist
if [ "$level" = top ]; then
    defines=-DULC_SCAN_TOP
    netlists="$top_netlist $part_netlist"
fi

# The netlists carry no timescale and take the one of the cell models.
iverilog -g2012 $defines -s ulc_scan_tb -o "$out/scan.vvp" tb/gate/ulc_scan_tb.sv \
    "$out/cells/cells.v" rtl/models/*.v $netlists > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "the bench did not build (see $out/build.log)"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

start=$(date +%s)
status=0
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$out/scan.vvp" +lengths="$out/lengths.txt" \
    +seed="${SCAN_SEED:-1}" +margin="${SCAN_MARGIN:-512}" > "$out/run.log" 2>&1 || status=$?
runtime=$(( $(date +%s) - start ))

grep -E '^(scan_out|CHAIN|SCAN)' "$out/run.log" | head -n 60 || true
[ "$status" -eq 0 ] || fail "the simulation ended with status $status after $runtime s (see $out/run.log)"

[ "$(grep -c '^CHAIN ' "$out/run.log")" -eq "$chains" ] || fail "the bench reported not all $chains chains"
! grep -q '^SCAN FAIL' "$out/run.log" || fail "$level scan shift, run time $runtime s"
grep -q '^SCAN PASS' "$out/run.log" || fail "the bench gave no verdict"
echo "scan_shift: PASS $level, $chains chains, run time $runtime s"
