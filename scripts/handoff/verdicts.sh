#!/usr/bin/env bash
# ============================================================================
# verdicts.sh    Verdicts of the hand-off checks
# ============================================================================
set -euo pipefail

folder=${1:?usage: $0 FOLDER}
reports=("$folder"/checks/*.txt)
[ -f "${reports[0]}" ] || { echo "verdicts: no reports in $folder/checks" >&2; exit 1; }

failures=0
for report in "${reports[@]}"; do
    verdict=$(tail -n 1 "$report")
    if [[ $verdict =~ ^[^\ ]+:\ PASS$ ]]; then
        echo "$verdict"
    elif [[ $verdict =~ ^[^\ ]+:\ FAIL ]]; then
        echo "$verdict    see $report"
        failures=$((failures + 1))
    else
        echo "$(basename "$report"): no verdict"
        failures=$((failures + 1))
    fi
done

if (( failures )); then
    echo "HANDOFF FAIL ($failures of ${#reports[@]} checks)"
    exit 1
fi
echo "HANDOFF PASS (${#reports[@]} checks)"
