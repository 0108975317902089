#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

import pending_rows

# Setup is judged at the slow corner and hold at the fast one, both in func mode, which the flow's reports time.
CORNERS = (("slow", "max", "setup"), ("fast", "min", "hold"))
MODE = "func"


def read_report(path, check):
    """Worst slack, total negative slack and unconstrained endpoint count of one report."""
    text = path.read_text()
    figures = {}
    for name, label in (("wns", f"worst slack {check}"), ("tns", f"tns {check}"),
                        ("unconstrained", "unconstrained endpoints")):
        found = re.search(rf"^{label}\s+(\S+)\s*$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"no '{label}' line")
        figures[name] = float(found.group(1))
    paths = re.findall(r"^Endpoint:\s+(\S+).*?^\s*(-?[\d.]+)\s+slack \(", text, re.MULTILINE | re.DOTALL)
    figures["endpoint"] = min(paths, key=lambda path: float(path[1]))[0] if paths else "-"
    return figures


def read_layout_checks(path):
    """Router and antenna violation counts that the final layout stage wrote."""
    text = path.read_text()
    counts = {}
    for name in ("router", "antenna"):
        found = re.search(rf"^{name} violations\s+(\d+)\s*$", text, re.MULTILINE)
        if not found:
            raise ValueError(f"no '{name} violations' line")
        counts[name] = int(found.group(1))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--pending", default="signoff/pending", type=Path)
    args = parser.parse_args()

    # The final layout's misses stand under LEVEL:slack, the row that sign-off's own slack check reads; those of an
    # earlier stage under LEVEL_STAGE_slack, which sign-off leaves alone.
    routed = args.stage in ("final", "eco")
    item = "slack" if routed else f"{args.stage}_slack"
    pending_routing = [pattern for pattern, _ in pending_rows.rows(args.pending, "routing")]
    row_name = lambda level: f"{level}{':' if item == 'slack' else '_'}{item}"
    failed = 0
    passed = 0
    for level in args.levels:
        held = pending_rows.limits(args.pending, item, level)
        if routed:
            report = args.build / level / "reports" / f"{args.stage}_checks.rpt"
            try:
                counts = read_layout_checks(report)
            except (OSError, ValueError) as error:
                print(f"FAIL {level} layout checks: {report} cannot be read: {error}")
                failed += 1
                counts = None
            if counts is not None:
                summary = f"{counts['router']} router violations, {counts['antenna']} antenna violations"
                routing_waived = any(fnmatch.fnmatchcase(level, pattern) for pattern in pending_routing)
                if (counts["router"] or counts["antenna"]) and not routing_waived:
                    print(f"FAIL {level} layout checks: {summary}; {args.pending} has no {level}:routing row")
                    failed += 1
                elif counts["router"] or counts["antenna"]:
                    print(f"OPEN {level} layout checks: {summary}; pending as {level}:routing")
                    passed += 1
                else:
                    print(f"PASS {level} layout checks: {summary}")
                    passed += 1
        for corner, check, kind in CORNERS:
            report = args.build / level / "reports" / f"{args.stage}_{corner}.rpt"
            label = f"{level} {kind} ({corner})"
            try:
                figures = read_report(report, check)
            except (OSError, ValueError) as error:
                print(f"FAIL {label}: {report} cannot be read: {error}")
                failed += 1
                continue
            summary = (f"WNS {figures['wns']:.1f} ps, TNS {figures['tns']:.1f} ps, "
                       f"worst endpoint {figures['endpoint']}")
            if figures["unconstrained"] > 0:
                print(f"FAIL {label}: {int(figures['unconstrained'])} unconstrained endpoints; {summary}")
                failed += 1
                continue
            verdict, reason = pending_rows.judge(figures["wns"], (None, MODE, kind, corner), held)
            if verdict == "FAIL":
                print(f"FAIL {label}: {summary}; {reason} ({args.pending}, {row_name(level)})")
                failed += 1
            elif verdict == "OPEN":
                print(f"OPEN {label}: {summary}; {reason} ({row_name(level)})")
                passed += 1
            else:
                print(f"PASS {label}: {summary}")
                passed += 1
    print(f"slack: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
