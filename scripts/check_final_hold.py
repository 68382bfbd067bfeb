#!/usr/bin/env python3
# ============================================================================
# check_final_hold.py    Hold at the final database, ahead of the GDS
# ============================================================================
# Usage: check_final_hold.py LEVEL_DIR PASS...
#
# Each PASS is one of the level's hold passes (SDC:CORNERS, as in
# LEVEL_HOLD_PASSES; func stands for the flow SDC). The final stage times the
# final database in a session of its own for each pass (mode_hold.tcl) and
# logs the worst slacks in one FLW-0180 line. A level whose passes leave out
# func is read from final.tcl's own timing of the functional SDC as well
# ('worst slack min' in logs/6_final.log). Every slack read must be at least
# 0 ps. A missing log, a missing or repeated line, or a value that does not
# parse is a failure.

import os
import re
import sys

PASS_LINE = re.compile(r"\[INFO FLW-0180\] Mode (\S+) before: setup (\S+) ps, hold (\S+) ps\.$")
FINAL_LINE = re.compile(r"^worst slack min (\S+)$")


def pass_name(spec):
    """The log name of a hold pass, as the Makefile's hold_passes forms it."""
    if ":" not in spec:
        raise ValueError(f"hold pass without corners: {spec}")
    sdc, corners = spec.split(":", 1)
    base = os.path.basename(sdc)
    if base.endswith(".sdc"):
        base = base[: -len(".sdc")]
    fields = base.split(".")
    mode = fields[1] if len(fields) > 1 else fields[0]
    return f"{mode}_{corners.replace(',', '_')}"


def read_lines(path, pattern):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        found = [pattern.search(line.rstrip("\n")) for line in handle]
    found = [match for match in found if match]
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} lines match {pattern.pattern}, not 1")
    return found[0]


def main(argv):
    if len(argv) < 3:
        print("usage: check_final_hold.py LEVEL_DIR PASS...", file=sys.stderr)
        return 2
    level_dir, passes = argv[1], argv[2:]
    results = []
    try:
        names = [pass_name(spec) for spec in passes]
        for name in names:
            match = read_lines(os.path.join(level_dir, "logs", f"6_final_{name}.log"), PASS_LINE)
            if match.group(1) != name:
                raise ValueError(f"6_final_{name}.log names mode {match.group(1)}")
            results.append((name, float(match.group(3))))
        if not any(name.startswith("func_") for name in names):
            match = read_lines(os.path.join(level_dir, "logs", "6_final.log"), FINAL_LINE)
            results.append(("func (6_final)", float(match.group(1))))
    except ValueError as error:
        print(f"check_final_hold: FAIL: {error}")
        return 1
    failed = False
    for name, hold in results:
        verdict = "ok" if hold >= 0 else "MISS"
        failed = failed or hold < 0
        print(f"check_final_hold: {level_dir} {name}: hold {hold:.1f} ps {verdict}")
    if failed:
        print(f"check_final_hold: FAIL: {level_dir} misses hold at its final database")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
