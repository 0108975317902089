#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def drop_ports(text, top, ports):
    header = re.search(rf"^\s*module\s+{re.escape(top)}\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    port_list = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.start(1) + len(port_list)
    text = text[:header.start(1)] + port_list + text[header.end(1):]

    # Only the top module's own declarations are rewritten.
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        body, count = declaration.subn(rf"\1wire\g<2>{port};", body, count=1)
        if count != 1:
            raise ValueError(f"no output declaration of {port} in {top}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist with outputs of its top module turned into wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output to drop, may repeat")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()
    try:
        text = drop_ports(args.netlist.read_text(), args.top, args.port)
    except (OSError, ValueError) as error:
        sys.exit(f"drop_ports: {error}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
