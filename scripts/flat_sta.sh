#!/usr/bin/env bash
# ============================================================================
# flat_sta.sh    Flat timing of ulc_top in every mode
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "flat_sta: FAIL $*"
    exit 1
}

development=0
case "${1:-}" in
    "")    ;;
    --dev) development=1 ;;
    *)     fail "unknown option $1 (the only option is --dev)" ;;
esac

for command in sta make timeout awk; do
    command -v "$command" > /dev/null || fail "$command is not installed"
done

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

out=${FLAT_OUT:-build/flat_sta}
mkdir -p "$out"
rm -rf "$out"/{func,trkoff,shift}_{ss,ff} "$out/summary.txt"

# A development run takes netlists written by write_verilog from copies of the
# placed databases, and may go without parasitics. A real run needs both SPEF
# files.
if (( development )); then
    top_netlist=${FLAT_TOP_NETLIST:-build/flat_sta/dev/ulc_top_3_place.v}
    part_netlist=${FLAT_PART_NETLIST:-build/flat_sta/dev/ulc_part_3_place.v}
    top_spef=${FLAT_TOP_SPEF:-}
    part_spef=${FLAT_PART_SPEF:-}
    if [ -n "$top_spef$part_spef" ] && { [ -z "$top_spef" ] || [ -z "$part_spef" ]; }; then
        fail "give both SPEF files or neither"
    fi
else
    top_netlist=${FLAT_TOP_NETLIST:-build/ulc_top/6_final.v}
    part_netlist=${FLAT_PART_NETLIST:-build/ulc_part/6_final.v}
    top_spef=${FLAT_TOP_SPEF:-build/ulc_top/6_final.spef}
    part_spef=${FLAT_PART_SPEF:-build/ulc_part/6_final.spef}
fi
sdc_dir=${FLAT_SDC_DIR:-flow}

for file in "$top_netlist" "$part_netlist" $top_spef $part_spef \
            "$sdc_dir"/ulc_top.{func,trkoff,shift}.sdc; do
    [ -s "$file" ] || fail "missing input $file"
done

# Liberty by corner
make -s -f flow/common/kit.mk kit-libs > "$out/kit_libs.log" 2>&1 \
    || fail "make kit-libs failed (see $out/kit_libs.log)"
libs_ss=$(make -s -f flow/common/kit.mk --eval 'flat-libs: ; @echo $(LIBS_WC) $(MACRO_LIBS)' flat-libs) \
    || fail "no Liberty list from flow/common/kit.mk"
libs_ff=$(make -s -f flow/common/kit.mk --eval 'flat-libs: ; @echo $(LIBS_BC) $(MACRO_LIBS)' flat-libs) \
    || fail "no Liberty list from flow/common/kit.mk"
for file in $libs_ss $libs_ff; do
    [ -s "$file" ] || fail "missing Liberty $file"
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

parallel=2
threads=1
time_limit=${FLAT_TIMEOUT:-2400}

run_session() {
    local mode=$1 corner=$2
    local folder=$out/${mode}_$corner
    local libs=libs_$corner
    local started=$SECONDS
    local code=0
    mkdir -p "$folder"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORTS=$folder FLAT_DEV=$development \
    FLAT_THREADS=$threads FLAT_LIBS="${!libs}" FLAT_SDC=$sdc_dir/ulc_top.$mode.sdc \
    FLAT_TOP_NETLIST=$top_netlist FLAT_PART_NETLIST=$part_netlist \
    FLAT_TOP_SPEF=$top_spef FLAT_PART_SPEF=$part_spef \
        timeout "$time_limit" sta -no_init -no_splash -threads $threads -exit scripts/flat_sta.tcl \
        > "$folder/session.log" 2>&1 &
    local child=$!
    trap 'kill $child 2> /dev/null' TERM
    wait $child || code=$?
    echo "$code" > "$folder/exit_code"
    echo "flat_sta: $mode at $corner ended with code $code after $((SECONDS - started)) s"
}

# An interrupted run stops its own sessions.
trap 'kill $(jobs -p) 2> /dev/null; exit 130' INT TERM

sessions=(func:ss func:ff trkoff:ss trkoff:ff shift:ss shift:ff)
running=0
for session in "${sessions[@]}"; do
    if (( running == parallel )); then
        wait -n
        running=$((running - 1))
    fi
    run_session "${session%:*}" "${session#*:}" &
    running=$((running + 1))
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

number='^-?[0-9]+(\.[0-9]+)?$'
count='^[0-9]+$'
failures=0
summary=$out/summary.txt

value() {
    awk -v key="$2" '$1 == key { print $2; found = 1 } END { exit !found }' "$1"
}

{
    echo "Flat timing of ulc_top, written by scripts/flat_sta.sh"
    echo "Top    $top_netlist ${top_spef:-(no SPEF)}"
    echo "Part   $part_netlist ${part_spef:-(no SPEF)}"
    echo "SDC    $sdc_dir/ulc_top.<mode>.sdc"
    if (( development )); then
        echo "Development run without sign-off inputs. It is not a sign-off result."
    fi
    echo
    printf "%-7s %-6s %10s %12s %10s %12s %11s %13s %7s %8s  %s\n" \
        mode corner "WNS ps" "TNS ps" "hold ps" "hold TNS" unannotated unconstrained misses seconds result
} > "$summary"

for session in "${sessions[@]}"; do
    mode=${session%:*}
    corner=${session#*:}
    folder=$out/${mode}_$corner
    result=$folder/result.txt
    problems=()

    code=$(cat "$folder/exit_code" 2> /dev/null || echo missing)
    if [ "$code" != 0 ]; then
        reason=$(grep -m1 -E '^Error' "$folder/session.log" 2> /dev/null || true)
        [ "$code" = 124 ] && reason="time-out after $time_limit s"
        problems+=("session ended with code $code${reason:+: $reason}")
    fi

    worst=x total=x negative=x unannotated=x unconstrained=x misses=x seconds=x
    if [ -f "$result" ] && [ "$(value "$result" complete 2> /dev/null)" = 1 ]; then
        worst=$(value "$result" worst_slack_ps || echo x)
        negative=$(value "$result" negative_slack || echo x)
        total=$(value "$result" tns_ps || echo x)
        unannotated=$(value "$result" unannotated || echo x)
        unconstrained=$(value "$result" unconstrained || echo x)
        misses=$(value "$result" sdc_misses || echo x)
        seconds=$(value "$result" seconds || echo x)
    elif [ "$code" = 0 ]; then
        problems+=("no complete result in $result")
    fi

    if [ "$worst" = none ]; then
        problems+=("no constrained path")
    elif ! [[ $worst =~ $number && $total =~ $number ]]; then
        problems+=("slack unreadable")
    elif [ "$negative" != 0 ] && [ "$negative" != 1 ]; then
        problems+=("sign of slack unreadable")
    elif [ "$negative" = 1 ] || awk -v slack="$worst" 'BEGIN { exit !(slack < 0) }'; then
        problems+=("negative slack")
    fi
    if [ "$unannotated" = none_read ] && (( development )); then
        :
    elif ! [[ $unannotated =~ $count ]]; then
        problems+=("annotation unreadable")
    elif (( unannotated > 0 )); then
        problems+=("$unannotated unannotated nets")
    fi
    if ! [[ $unconstrained =~ $count && $misses =~ $count ]]; then
        problems+=("checks unreadable")
    else
        (( unconstrained == 0 )) || problems+=("$unconstrained unconstrained endpoints")
        (( misses == 0 )) || problems+=("$misses SDC queries matched nothing")
    fi

    if [ "$corner" = ss ]; then
        setup_columns=("$worst" "$total") hold_columns=(- -)
    else
        setup_columns=(- -) hold_columns=("$worst" "$total")
    fi
    verdict=PASS
    if (( ${#problems[@]} )); then
        detail=$(printf '%s, ' "${problems[@]}")
        verdict="FAIL (${detail%, })"
        failures=$((failures + 1))
    fi
    printf "%-7s %-6s %10s %12s %10s %12s %11s %13s %7s %8s  %s\n" "$mode" "$corner" \
        "${setup_columns[@]}" "${hold_columns[@]}" "$unannotated" "$unconstrained" "$misses" "$seconds" \
        "$verdict" >> "$summary"
done

{
    echo
    echo "Setup is judged at SS and hold at FF. WNS and hold are the worst slack, signed."
    echo "Reports are in $out/<mode>_<corner>/."
    for session in "${sessions[@]}"; do
        paths=$out/${session%:*}_${session#*:}/paths.txt
        echo
        echo "Ten worst paths, ${session%:*} at ${session#*:}"
        if [ -s "$paths" ]; then
            cat "$paths"
        else
            echo "(none written)"
        fi
    done
    echo
    if (( failures )); then
        echo "FLAT STA FAIL ($failures of ${#sessions[@]} sessions)"
    else
        echo "FLAT STA PASS"
    fi
} >> "$summary"

awk '/^mode /, /^$/' "$summary"
tail -n 1 "$summary"
(( failures == 0 ))
