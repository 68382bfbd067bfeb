#!/usr/bin/env bash
# ============================================================================
# netlist_faults.sh    Faulty netlist and SRAM model copies
# ============================================================================

set -euo pipefail

usage() {
    echo "usage: $0 clamp TOP_NETLIST OUT_NETLIST [CLAMP_INSTANCE]" >&2
    echo "       $0 ctrl_reset TOP_NETLIST OUT_NETLIST" >&2
    echo "       $0 scan_gate PART_NETLIST OUT_NETLIST" >&2
    echo "       $0 sram OUT_DIR" >&2
    exit 2
}

[ $# -ge 2 ] || usage
repo=$(cd "$(dirname "$0")/../.." && pwd)
kind=$1

# ----------------------------------------------------------------------------
# Clamp replaced by a buffer
# ----------------------------------------------------------------------------

# The AND gate keeps its name and loses the enable pin, so the partition
# output passes whatever the state of isolation.
bypass_clamp() {
    name=$3 awk '
        $2 == ENVIRON["name"] && $1 ~ /^AND2x2_ASAP7_75t_/ {
            sub(/^ *AND2x2_ASAP7_75t_[A-Z]+/, " BUFx2_ASAP7_75t_R")
            found++
            inside = 1
        }
        inside && /^ *\.B\(/ { next }
        inside && /\);$/ { inside = 0 }
        { print }
        END { if (found != 1) exit 1 }
    ' "$1" > "$2" || { echo "netlist_faults: clamp $3 not found once in $1" >&2; exit 1; }
}

# ----------------------------------------------------------------------------
# Flop input tied high
# ----------------------------------------------------------------------------

tie_flop_input() {
    name=$3 awk '
        $2 == ENVIRON["name"] && $1 ~ /^(SDF|DFF)/ { inside = 1; found++ }
        inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(1'"'"'b1)"); tied++ }
        inside && /\);$/ { inside = 0 }
        { print }
        END { if (found != 1 || tied != 1) exit 1 }
    ' "$1" > "$2" || { echo "netlist_faults: flop $3 not found once in $1" >&2; exit 1; }
}

# ----------------------------------------------------------------------------
# Stuck bit in one SRAM instance
# ----------------------------------------------------------------------------

# Every instance shares the model, so the fault is keyed to the instance
# path of the gate bench. Each write of that instance stores the bit at its
# stuck value.
stick_bit() {
    local file=$1 path=$2 expression=$3
    awk -v path="$path" -v expression="$expression" '
        /^ *reg .* mem \[/ {
            print
            print "    reg stuck;"
            print "    initial begin"
            print "        stuck = $sformatf(\"%m\") == \"" path "\";"
            print "        if (stuck) $display(\"fault: stuck bit in %m\");"
            print "    end"
            next
        }
        /mem\[addr_in\] <= wd_in;/ {
            sub(/wd_in;/, "stuck ? " expression " : wd_in;")
            changed++
        }
        { print }
        END { if (changed != 1) exit 1 }
    ' "$file" > "$file.new" || { echo "netlist_faults: write not found in $file" >&2; exit 1; }
    mv "$file.new" "$file"
}

case $kind in
    clamp)
        [ $# -ge 3 ] || usage
        mkdir -p "$(dirname "$3")"
        bypass_clamp "$2" "$3" "${4:-\\u_result_clamp2.gen_bit[5].u_and}"
        ;;
    ctrl_reset)
        [ $# -eq 3 ] || usage
        mkdir -p "$(dirname "$3")"
        tie_flop_input "$2" "$3" '\u_clocking.u_ctrl_reset_sync.stage1$_DFF_P_'
        ;;
    scan_gate)
        # The first chain of the partition leaves without its AND with
        # scan_en, so its scan output follows the chain's last flop.
        [ $# -eq 3 ] || usage
        mkdir -p "$(dirname "$3")"
        bypass_clamp "$2" "$3" scan_out_gate_0
        ;;
    sram)
        [ $# -eq 2 ] || usage
        mkdir -p "$2"
        cp "$repo"/rtl/models/*.v "$2"/
        stick_bit "$2/fakeram7_256x32.v" "ulc_gate_tb.dut.u_snapshot_path.gen_part[1].u_snapshot_buffer.u_mem" \
            "{wd_in[31:11], 1'b0, wd_in[9:0]}"
        stick_bit "$2/fakeram_256x128.v" "ulc_gate_tb.dut.u_part2.u_state_sram.u_mem" \
            "wd_in | (128'd1 << 77)"
        ;;
    *)
        usage
        ;;
esac
