#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one cell swapped for another of the same pins, "
                                     "to give an equivalence check a design that must fail.")
    parser.add_argument("--cell", default="AND2x2", help="cell to replace, without its flavour suffix")
    parser.add_argument("--to", default="OR2x2", help="cell put in its place")
    parser.add_argument("--instance", help="instance to change; the first one of --cell by default")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = re.escape(args.instance) if args.instance else r"\S+"
    usage = re.compile(rf"^(\s*){re.escape(args.cell)}(_ASAP7_75t_\w+)(\s+)({name})(\s*\()", re.MULTILINE)
    found = usage.search(text)
    if not found:
        sys.exit(f"mutate_gate: no instance of {args.cell}" + (f" named {args.instance}" if args.instance else ""))
    changed = f"{found.group(1)}{args.to}{found.group(2)}{found.group(3)}{found.group(4)}{found.group(5)}"
    text = text[:found.start()] + changed + text[found.end():]

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{found.group(4)}: {args.cell}{found.group(2)} -> {args.to}{found.group(2)}")


if __name__ == "__main__":
    main()
