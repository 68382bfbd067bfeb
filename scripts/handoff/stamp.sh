#!/usr/bin/env bash
# ============================================================================
# stamp.sh    Text view with its commit and run line
# ============================================================================
set -euo pipefail

if (( $# < 2 )); then
    echo "usage: $0 SOURCE TARGET [ORIGIN...]" >&2
    exit 2
fi
source=$1
target=$2
shift 2
origin=${*:-$source}

[ -s "$source" ] || { echo "stamp: missing input $source" >&2; exit 1; }
[ -n "${HANDOFF_COMMIT:-}" ] || { echo "stamp: HANDOFF_COMMIT is not set" >&2; exit 1; }
[ -n "${HANDOFF_RUN:-}" ] || { echo "stamp: HANDOFF_RUN is not set" >&2; exit 1; }

line="ULC hand-off  commit $HANDOFF_COMMIT  run $HANDOFF_RUN  from $origin"
case $target in
    *.lib)                         header="/* $line */" ;;
    *.v | *.spef)                  header="// $line" ;;
    *.lef | *.sdc | *.upf | *.csv | *.txt) header="# $line" ;;
    *) echo "stamp: no comment syntax known for $target" >&2; exit 1 ;;
esac

mkdir -p "$(dirname "$target")"
{ echo "$header"; cat "$source"; } > "$target.tmp"
mv "$target.tmp" "$target"
