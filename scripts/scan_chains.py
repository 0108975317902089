#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

# CELL CLASSES
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
SCAN_CELL = re.compile(r"^SDF")
LATCH_CELL = re.compile(r"^(DHL|DLL)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")

# CLOCK DOMAINS
# Divided-clock roots of each level are the divider output buffers. Every other register is on clk_core.
DOMAIN_ROOTS = {
    "tatoosh": [
        ("fab", re.compile(r"^u_clk_ctrl\.u_div\.g_half\.u_half_buf\.u_buf$")),
        ("ring", re.compile(r"^u_clk_ctrl\.u_div\.u_quarter_buf\.u_buf$")),
    ],
    "tatoosh_port": [
        ("ring", re.compile(r"^u_ring_div\.u_quarter_buf\.u_buf$")),
    ],
}
CORE_PORT = "clk_core"
SYNC_FIRST = re.compile(r"(^|\.)u_[a-z]+_sync\.stage\[0\]")

# MODELS
OUTPUT_DECLARATION = re.compile(
    r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=;|\)|\binput\b|\boutput\b|\binout\b)")
MODULE_TEXT = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)


def read_output_pins(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in MODULE_TEXT.finditer(text):
            pins = set()
            for declaration in OUTPUT_DECLARATION.finditer(match.group(2)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                 # name to (direction, msb, lsb)
        self.instances = {}             # name to (cell, {pin: net or list of nets})
        self.aliases = {}               # assigned net to its source


PIN = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
ITEM = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+")
DECLARATION = re.compile(r"^(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expression_bits(text, ports):
    text = text.strip()
    if not text:
        return []
    items = ITEM.findall(text.strip("{} \n")) if text.startswith("{") else [text]
    bits = []
    for item in items:
        item = net_name(item)
        if item in ports:
            bits.extend(bus_bits(item, *ports[item][1:]))
        else:
            bits.append(item)
    return bits


def read_netlist(path, modules):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for body in re.split(r"\bendmodule\b", text):
        module = None
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("module"):
                name = statement.split()[1].split("(")[0]
                module = modules[name] = Module(name)
                continue
            if module is None:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    bounds = (int(msb), int(lsb)) if msb is not None else (None, None)
                    module.ports[name.strip()] = (direction, *bounds)
                continue
            if statement.startswith(("wire", "reg", "supply", "tri")):
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                module.aliases[net_name(target)] = net_name(source)
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise SystemExit(f"{path}: cannot read statement: {statement[:120]}")
            cell, name, connections = instance.groups()
            module.instances[net_name(name).lstrip("\\")] = (cell, dict(PIN.findall(connections)))


# LEVEL
class Level:
    def __init__(self, module, modules, outputs):
        self.module = module
        self.outputs = outputs
        self.drivers = {}
        self.blocks = {}
        for port, (direction, msb, lsb) in module.ports.items():
            if direction == "input":
                for bit in bus_bits(port, msb, lsb):
                    self.drivers[bit] = ("port", bit, None)
        for name, (cell, pins) in list(module.instances.items()):
            if cell in modules:
                self.blocks[name] = cell
                pin_bits = {}
                for pin, text in pins.items():
                    direction, msb, lsb = modules[cell].ports[pin]
                    pin_bits[pin] = expression_bits(text, module.ports)
                    if direction == "output":
                        for bit_name, net in zip(bus_bits(pin, msb, lsb), pin_bits[pin]):
                            self.drivers[net] = ("block", name, bit_name)
                module.instances[name] = (cell, pin_bits)
                continue
            cell_outputs = self.cell_outputs(cell)
            nets = {pin: net_name(text) for pin, text in pins.items()}
            for pin, net in nets.items():
                if pin in cell_outputs and net:
                    self.drivers[net] = ("cell", name, pin)
            module.instances[name] = (cell, nets)

    def port_bits(self, port):
        return bus_bits(port, *self.module.ports[port][1:])

    def cell_outputs(self, cell):
        base = VT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in self.outputs:
            raise SystemExit(f"no model of cell {cell}")
        return self.outputs[base]

    def driver_of(self, net):
        while net in self.module.aliases:
            net = self.module.aliases[net]
        return self.drivers.get(net), net

    # A scan input or output back through buffers, inverters and lockup latches to the register, port or block
    # pin that drives it.
    def scan_source(self, net):
        inversions = 0
        latches = []
        # The bound only stops a loop: behind a scan input the routed top has over 64 hold buffers in a row.
        for _ in range(4096):
            driver, net = self.driver_of(net)
            if driver is None:
                return ("undriven", net, None), inversions, latches
            kind, name, pin = driver
            if kind != "cell":
                return driver, inversions, latches
            cell, pins = self.module.instances[name]
            if INVERTER_CELL.match(cell):
                inversions += 1
            elif LATCH_CELL.match(cell):
                latches.append(name)
                net = pins["D"]
                continue
            elif not BUFFER_CELL.match(cell):
                return driver, inversions, latches
            net = pins["A"]
        return ("loop", net, None), inversions, latches

    # The port that a scan enable comes from, with its inversions and the stages on the way.
    def enable_source(self, net):
        inversions = 0
        # The bound only stops a loop: the routed top's repair leaves chains of over 64 repeaters on the tree.
        for stage in range(4096):
            driver, net = self.driver_of(net)
            if driver is None:
                return None, inversions, stage
            kind, name, pin = driver
            if kind == "port":
                return name, inversions, stage
            if kind != "cell":
                return None, inversions, stage
            cell, pins = self.module.instances[name]
            if INVERTER_CELL.match(cell):
                inversions += 1
            elif not BUFFER_CELL.match(cell):
                return f"{cell} {name}", inversions, stage
            net = pins["A"]
        return "a loop", inversions, 4096

    # Back from a clock pin through every cell input, but only the clock of a clock gate, to a divider buffer or
    # the core clock port. A divider buffer wins, because in scan the clock muxes join both.
    def domain_of(self, net, cache, roots):
        if net in cache:
            return cache[net]
        found = set()
        seen = set()
        frontier = [net]
        for _ in range(40):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                driver, current = self.driver_of(current)
                if driver is None:
                    continue
                kind, name, pin = driver
                if kind == "port":
                    found.add("core" if name == CORE_PORT else "other")
                    continue
                if kind == "block":
                    found.add("other")
                    continue
                matched = [domain for domain, pattern in roots if pattern.match(name)]
                if matched:
                    found.update(matched)
                    continue
                cell, pins = self.module.instances[name]
                if REGISTER_CELL.match(cell) or LATCH_CELL.match(cell):
                    found.add("other")
                elif CLOCK_GATE_CELL.match(cell):
                    following.append(pins["CLK"])
                else:
                    cell_outputs = self.cell_outputs(cell)
                    following.extend(input_net for input_pin, input_net in pins.items() if input_pin not in cell_outputs)
            frontier = following
        divided = sorted(found - {"core", "other"})
        domain = "+".join(divided) if divided else "core" if "core" in found else "none"
        cache[net] = domain
        return domain


def analyse(module_name, modules, outputs, summaries):
    module = modules[module_name]
    level = Level(module, modules, outputs)
    roots = DOMAIN_ROOTS.get(module_name, [])
    findings = []

    # SCAN ELEMENTS
    # An element is a scan register, one chain of a block instance entered at its scan input, or a scan output.
    registers = {}
    unscanned = []
    for name, (cell, pins) in module.instances.items():
        if SCAN_CELL.match(cell):
            registers[name] = pins
        elif REGISTER_CELL.match(cell):
            unscanned.append(name)

    followers = collections.defaultdict(list)
    enable_stages = 0
    for name, pins in registers.items():
        source, inversions, latches = level.scan_source(pins.get("SI", ""))
        followers[source].append((("register", name), inversions, latches))
        enable, inversions, stages = level.enable_source(pins.get("SE", ""))
        enable_stages = max(enable_stages, stages)
        if enable != "scan_en" or inversions % 2:
            findings.append(f"register {name} takes SE from {pins.get('SE')}, not from scan_en"
                            f"{' inverted' if enable == 'scan_en' else ''}")
    for block, cell in level.blocks.items():
        scan_in = module.instances[block][1]["scan_in"]
        for index in range(len(summaries[cell]["chains"])):
            source, inversions, latches = level.scan_source(scan_in[len(scan_in) - 1 - index])
            followers[source].append((("block", block, index), inversions, latches))
    for bit in level.port_bits("scan_out"):
        source, inversions, latches = level.scan_source(bit)
        followers[source].append((("out", bit), inversions, latches))

    # CHAINS
    domain_cache = {}
    chains = []
    visited = set()
    for index, bit in enumerate(reversed(level.port_bits("scan_in"))):
        key = ("port", bit, None)
        chain = {"index": index, "length": 0, "inversions": 0, "registers": [], "domains": set(), "blocks": [],
                 "latches": [], "out": None, "fault": None}
        while True:
            following = followers.get(key, [])
            if len(following) != 1:
                chain["fault"] = "ends nowhere" if not following else \
                    "forks to " + ", ".join(str(element[1]) for element, _, _ in following[:3])
                break
            element, inversions, latches = following[0]
            chain["inversions"] += inversions
            chain["latches"].extend(latches)
            if element[0] == "out":
                chain["out"] = int(re.search(r"\[(\d+)\]", element[1]).group(1))
                break
            if element in visited:
                chain["fault"] = f"loops at {element[1]}"
                break
            visited.add(element)
            if element[0] == "register":
                name = element[1]
                output = "QN" if "QN" in registers[name] else "Q"
                chain["registers"].append(name)
                chain["length"] += 1
                chain["inversions"] += output == "QN"
                chain["domains"].add(level.domain_of(registers[name]["CLK"], domain_cache, roots))
                key = ("cell", name, output)
            else:
                _, block, block_chain = element
                inner = summaries[level.blocks[block]]["chains"][block_chain]
                chain["blocks"].append(f"{block}[{block_chain}]")
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                chain["domains"].update(f"{block}:{domain}" for domain in inner["domains"])
                key = ("block", block, f"scan_out[{inner['out']}]")
        chains.append(chain)

    # STRAYS
    orphans = [name for name in registers if ("register", name) not in visited]
    if orphans:
        findings.append(f"{len(orphans)} scan registers on no chain, such as {sorted(orphans)[0]}")
    for source, following in followers.items():
        if source[0] in ("undriven", "loop") or \
                (source[0] == "cell" and not SCAN_CELL.match(module.instances[source[1]][0])):
            findings.append(f"{following[0][0][1]} takes its scan input from {source[0]} {source[1]}")

    # CHAIN RULES
    for chain in chains:
        name = f"chain {chain['index']}"
        if chain["fault"]:
            findings.append(f"{name} {chain['fault']}")
        elif chain["out"] != chain["index"]:
            findings.append(f"{name} enters at scan_in[{chain['index']}] and leaves at scan_out[{chain['out']}]")
        if chain["registers"] and chain["blocks"]:
            findings.append(f"{name} joins {len(chain['registers'])} registers of {module_name} to "
                            f"{', '.join(chain['blocks'])}")
        if len(chain["blocks"]) > 1:
            findings.append(f"{name} runs through {', '.join(chain['blocks'])}")
        if len(chain["domains"]) > 1:
            findings.append(f"{name} crosses clock domains {', '.join(sorted(chain['domains']))}")
        if "none" in chain["domains"]:
            findings.append(f"{name} has registers on no clock domain")
        if chain["registers"] and SYNC_FIRST.search(chain["registers"][-1]):
            findings.append(f"{name} ends on the first synchronizer stage {chain['registers'][-1]}")

    return {"chains": chains, "findings": findings, "registers": len(registers), "unscanned": sorted(unscanned),
            "enable_stages": enable_stages}


# LAYOUT REPORT
def read_report(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 3 and fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def domain_label(chain):
    labels = sorted({re.sub(r"^u_port\d+:", "", label) for label in chain["domains"]})
    return "+".join(labels) if labels else "none"


def end_name(chain, end):
    if chain["registers"]:
        return chain["registers"][end]
    return chain["blocks"][end] if chain["blocks"] else "-"


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out.")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist files, blocks included")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--report", action="append", default=[], help="MODULE=FILE: the layout's chain report")
    parser.add_argument("--table", help="write index, length and inversions of each chain")
    args = parser.parse_args()

    model_files = []
    for pattern in args.cells:
        model_files.extend(sorted(glob.glob(pattern)))
    outputs = read_output_pins(model_files)
    modules = {}
    for path in args.netlist:
        if not os.path.exists(path):
            print(f"scan chains FAILED: no netlist {path}")
            return 1
        read_netlist(path, modules)
    if args.top not in modules:
        print(f"scan chains FAILED: no module {args.top}")
        return 1
    reports = dict(item.split("=", 1) for item in args.report)

    # Blocks first, so that the level above takes their chains whole.
    summaries = {}
    failed = False
    for name in [name for name in modules if name != args.top] + [args.top]:
        if not modules[name].instances or "scan_in" not in modules[name].ports:
            continue
        summary = summaries[name] = analyse(name, modules, outputs, summaries)
        latches = [latch for chain in summary["chains"] for latch in chain["latches"]]
        print(f"{name}: {summary['registers']} scan registers, {len(summary['chains'])} chains, "
              f"{len(latches)} lockup latches, {len(summary['unscanned'])} registers off the chains, "
              f"scan_en through at most {summary['enable_stages']} buffers and inverters")
        for register in summary["unscanned"]:
            print(f"  off the chains: {register}")
        for latch in latches:
            print(f"  lockup latch: {latch}")
        for chain in summary["chains"]:
            print(f"  chain {chain['index']:2d} {domain_label(chain):6s} length {chain['length']:6d} "
                  f"inversions {chain['inversions']:6d} out {chain['out']} "
                  f"first {end_name(chain, 0)} last {end_name(chain, -1)}")

        if name in reports:
            if not os.path.exists(reports[name]):
                summary["findings"].append(f"no chain report {reports[name]}")
            else:
                expected = read_report(reports[name])
                for chain in summary["chains"]:
                    if chain["index"] in expected and expected[chain["index"]] != chain["length"]:
                        summary["findings"].append(f"chain {chain['index']} is {chain['length']} long in the "
                                                   f"netlist and {expected[chain['index']]} in the report")

        # BALANCE
        # Chains through a block were weighed in the block's own run.
        by_domain = collections.defaultdict(list)
        for chain in summary["chains"]:
            if chain["registers"] and not chain["blocks"]:
                by_domain[domain_label(chain)].append(chain["length"])
        for domain, lengths in sorted(by_domain.items()):
            spread = max(lengths) - min(lengths)
            print(f"  domain {domain}: {len(lengths)} chains, {min(lengths)} to {max(lengths)}, spread {spread}, "
                  f"{'balanced' if spread <= 1 else 'UNBALANCED'}")
            if spread > 1:
                summary["findings"].append(f"chains of domain {domain} spread by {spread}")

        for finding in summary["findings"]:
            print(f"  FAULT {finding}")
        failed = failed or bool(summary["findings"])

    if args.table:
        with open(args.table, "w") as handle:
            for chain in summaries[args.top]["chains"]:
                handle.write(f"{chain['index']} {chain['length']} {chain['inversions']}\n")
    print(f"scan chains {'FAILED' if failed else 'PASSED'} ({args.top})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
