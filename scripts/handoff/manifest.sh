#!/usr/bin/env bash
# ============================================================================
# manifest.sh    File list with sources and checksums of a hand-off
# ============================================================================
set -euo pipefail

if (( $# < 1 )); then
    echo "usage: $0 FOLDER [FILE=SOURCE...]" >&2
    exit 2
fi
folder=$1
shift

fail() {
    echo "manifest: $*" >&2
    exit 1
}

[ -d "$folder" ] || fail "missing folder $folder"
[ -n "${HANDOFF_COMMIT:-}" ] || fail "HANDOFF_COMMIT is not set"
[ -n "${HANDOFF_RUN:-}" ] || fail "HANDOFF_RUN is not set"

# Sources of the binary views, which carry no header
declare -A sources
for pair in "$@"; do
    sources[${pair%%=*}]=${pair#*=}
done

kind_of() {
    case $1 in
        gds/*)     echo gds ;;
        lef/*)     echo lef ;;
        lib/*)     echo liberty ;;
        netlist/*) echo netlist ;;
        spef/*)    echo spef ;;
        sdc/*)     echo sdc ;;
        power/*)   echo upf ;;
        pins/*)    echo "pin order" ;;
        bumps/*)   echo "bump map" ;;
        checks/*)  echo report ;;
        *)         return 1 ;;
    esac
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

rows=$(mktemp)
trap 'rm -f "$rows"' EXIT
count=0
while IFS= read -r file; do
    kind=$(kind_of "$file") || fail "$file is of no known kind"
    if [ -n "${sources[$file]:-}" ]; then
        source=${sources[$file]}
    else
        header=$(head -n 1 "$folder/$file")
        pattern="commit $HANDOFF_COMMIT  run $HANDOFF_RUN  from (.+)$"
        [[ $header =~ $pattern ]] || fail "$file does not carry commit $HANDOFF_COMMIT and run $HANDOFF_RUN"
        source=${BASH_REMATCH[1]%" */"}
    fi
    sum=$(sha256sum "$folder/$file" | cut -d ' ' -f 1)
    printf '%s,%s,%s,%s,%s,%s\n' "$file" "$kind" "$source" "$HANDOFF_COMMIT" "$HANDOFF_RUN" "$sum" >> "$rows"
    count=$((count + 1))
done < <(cd "$folder" && find . -type f ! -name 'MANIFEST.csv*' -printf '%P\n' | LC_ALL=C sort)

for file in "${!sources[@]}"; do
    [ -f "$folder/$file" ] || fail "missing $folder/$file"
done
(( count )) || fail "$folder holds no views"

{
    echo "# ULC hand-off  commit $HANDOFF_COMMIT  run $HANDOFF_RUN"
    echo "file,kind,source,commit,run,sha256"
    cat "$rows"
} > "$folder/MANIFEST.csv.tmp"
mv "$folder/MANIFEST.csv.tmp" "$folder/MANIFEST.csv"
echo "manifest: $count files in $folder/MANIFEST.csv"
