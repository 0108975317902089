#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import pending_rows

# Each result line: scope, corner, mode, then WNS, TNS and failing endpoints of setup and of hold.
SCOPES = {"flat": ("tatoosh", "flat"), "tatoosh": ("tatoosh", "views"), "tatoosh_port": ("tatoosh_port", None)}
ITEM = "flat_timing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results", type=Path, help="folder of the timing sessions' result lines")
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--modes", default="func scan")
    args = parser.parse_args()

    failed = 0
    passed = 0
    for scope, (level, scope_word) in SCOPES.items():
        held = pending_rows.limits(args.pending, ITEM, level)
        for corner in args.corners.split():
            for mode in args.modes.split():
                path = args.results / f"{scope}_{corner}_{mode}.txt"
                try:
                    fields = path.read_text().split()
                    if len(fields) != 9 or fields[:3] != [scope, corner, mode]:
                        raise ValueError(f"unexpected line '{' '.join(fields)}'")
                    setup = (float(fields[3]), float(fields[4]), int(fields[5]))
                    hold = (float(fields[6]), float(fields[7]), int(fields[8]))
                except (OSError, ValueError) as error:
                    print(f"FAIL {scope} {corner} {mode}: {path} cannot be read: {error}")
                    failed += 1
                    continue
                for check, (wns, tns, count) in (("setup", setup), ("hold", hold)):
                    label = f"{scope} {corner} {mode} {check}"
                    summary = f"WNS {wns:.1f} ps, TNS {tns:.1f} ps, {count} failing"
                    verdict, reason = pending_rows.judge(wns, (scope_word, mode, check, corner), held)
                    if verdict == "PASS" and count:
                        verdict, reason = "FAIL", "failing endpoints with a positive WNS"
                    print(f"{verdict} {label}: {summary}" + (f"; {reason} ({level}_{ITEM})" if reason else ""))
                    if verdict == "FAIL":
                        failed += 1
                    else:
                        passed += 1
    print(f"flat timing: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
