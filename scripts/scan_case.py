#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def statement_span(text, instance):
    match = re.search(r"\s" + re.escape("\\" + instance) + r"\s+\(", text)
    if match is None:
        match = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if match is None:
        raise SystemExit(f"no instance {instance}")
    return match.start(), text.index(";", match.end())


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    edited, count = re.subn(r"\." + pin + r"\((?:\\\S+\s|[^()\\])*\)", f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"{instance} has no pin {pin}")
    return text[:start] + edited + text[end:]


def pin_net(text, instance, pin):
    start, end = statement_span(text, instance)
    return re.search(r"\." + pin + r"\(((?:\\\S+\s|[^()\\])*)\)", text[start:end]).group(1)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with scan faults from a good one.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--faults", required=True, help="one fault a line: cross A B, detach-se C, bypass C")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    model_files = []
    for pattern in args.cells:
        model_files.extend(sorted(glob.glob(pattern)))
    outputs = scan_chains.read_output_pins(model_files)
    modules = {}
    scan_chains.read_netlist(args.netlist, modules)
    chains = scan_chains.analyse(args.top, modules, outputs, {})["chains"]
    with open(args.netlist) as handle:
        text = handle.read()

    # FAULTS
    # Registers are picked by their place in the good chains, so the case holds for any netlist of the level.
    with open(args.faults) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "cross":
                first = chains[int(words[1])]["registers"]
                second = chains[int(words[2])]["registers"]
                one = first[len(first) // 3]
                other = second[2 * len(second) // 3]
                one_net = pin_net(text, one, "SI")
                other_net = pin_net(text, other, "SI")
                text = set_pin(text, one, "SI", other_net)
                text = set_pin(text, other, "SI", one_net)
                print(f"crossed chains {words[1]} and {words[2]} at {one} and {other}")
            elif words[0] == "detach-se":
                registers = chains[int(words[1])]["registers"]
                register = registers[len(registers) // 2]
                text = set_pin(text, register, "SE", "1'b0")
                print(f"SE of {register} tied low")
            elif words[0] == "bypass":
                registers = chains[int(words[1])]["registers"]
                middle = len(registers) // 2
                text = set_pin(text, registers[middle + 1], "SI", pin_net(text, registers[middle], "SI"))
                print(f"{registers[middle]} bypassed")
            else:
                raise SystemExit(f"unknown fault: {line.strip()}")

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
