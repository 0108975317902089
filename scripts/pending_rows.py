"""Timing figures that rows of signoff/pending hold open.

A row holds a figure open only where its text names it, as in 'func setup at SS no worse than -72.8 ps' or, for
the top's flat timing, 'flat func hold at FF no worse than -8.6 ps' and 'views func hold at FF no worse than
-6.1 ps' (the top timed with its partitions as their views). Any negative figure that no clause names, or that
is worse than its clause, stays a failure.
"""
import fnmatch
import re

CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
CLAUSE = re.compile(r"\b(?:(flat|views) )?(func|scan) (setup|hold) at (SS|TT|FF) no worse than (-?\d+(?:\.\d+)?) ps\b")


def rows(path, item):
    """(level pattern, text) of each row for this item: LEVEL:ITEM for a check that sign-off makes too, LEVEL_ITEM
    for one that only the project makes, since sign-off refuses a row LEVEL:ITEM whose item is none of its checks."""
    found = []
    if not path.exists():
        return found
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        text = fields[1] if len(fields) > 1 else ""
        key = fields[0].split(":")
        if len(key) >= 2 and key[1] == item:
            found.append((key[0], text))
        elif len(key) == 1 and key[0].endswith("_" + item):
            found.append((key[0][:-len(item) - 1], text))
    return found


def limits(path, item, level):
    """Waived figures of one level: {(scope, mode, check, corner): worst WNS in ps}, scope None where the clause
    names none."""
    held = {}
    for pattern, text in rows(path, item):
        if not fnmatch.fnmatchcase(level, pattern):
            continue
        for scope, mode, check, corner, value in CLAUSE.findall(text):
            key = (scope or None, mode, check, CORNER_NAMES[corner])
            held[key] = min(held.get(key, float("inf")), float(value))
    return held


def judge(wns, key, held):
    """Verdict word and reason for one negative or positive WNS."""
    if wns >= 0:
        return "PASS", ""
    if key not in held:
        return "FAIL", "no pending row names this figure"
    # Figures are named to 0.1 ps, as the gates print them.
    if round(wns, 1) < held[key]:
        return "FAIL", f"worse than the {held[key]:.1f} ps that the pending row names"
    return "OPEN", f"pending, no worse than {held[key]:.1f} ps"
