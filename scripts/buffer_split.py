#!/usr/bin/env python3
"""Repair buffers of the top by step and net group"""

import argparse
import csv
import os
import re
import sys
import time
from collections import Counter, defaultdict


class SplitError(Exception):
    pass


BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
NAME_PREFIX = re.compile(r"^[A-Za-z][A-Za-z_]*")
SECTION_HEADER = re.compile(r"^(COMPONENTS|NETS) (\d+) ;$")
CLOCK_PREFIXES = ("clkbuf_", "clkload", "sram_clock_", "clock_", "trunk_", "worker_clock_")

# Repair steps by instance-name prefix
STEP_PREFIXES = {
    "rebuffer": "rebuffer",
    "split": "split",
    "gate_clone": "split",
    "clone": "split",
    "load_slew": "slew",
    "max_length": "length",
    "wire": "length",
    "max_cap": "cap",
    "fanout": "fanout",
    "hold": "hold",
    "input": "input",
    "output": "output",
    "port_buffer_": "port buffer",
    "test_slew_buffer_": "test slew",
    "eco_hold_buffer_": "eco hold",
    "eco_slew_buffer_": "eco slew",
    "remap": "remap",
}
STEP_ORDER = ["rebuffer", "split", "slew", "length", "cap", "fanout", "hold", "input", "output",
              "port buffer", "test slew", "eco hold", "eco slew", "eco other", "remap"]
CLOCK_ROW = "clock network"
SYNTHESIS_ROW = "synthesis"

GROUPS = ["commit decision", "link-table fan-out", "free-slot logic", "write port", "descriptor queue",
          "SRAM address and write data", "SRAM read data", "ingress bus", "dispatch control",
          "egress bus", "worker links", "control registers", "resets", "test controls", "other"]

# Groups of named instances, first match wins
NAME_GROUPS = [
    (re.compile(r"^u_reset_sync\.|\.u_hreset_sync\."), "resets"),
    (re.compile(r"^u_rob\.u_commit\."), "commit decision"),
    (re.compile(r"^u_rob\.u_link_table\."), "link-table fan-out"),
    (re.compile(r"^u_rob\.u_free_slots\."), "free-slot logic"),
    (re.compile(r"^u_rob\.u_write_port\."), "write port"),
    (re.compile(r"^u_rob\.u_desc_queue\."), "descriptor queue"),
    (re.compile(r"^u_rob\.u_slot_ram\."), "SRAM read data"),
    (re.compile(r"^u_rob\.u_egress\."), "egress bus"),
    (re.compile(r"^u_dispatch\.(\w+_)?data\["), "ingress bus"),
    (re.compile(r"^u_dispatch\."), "dispatch control"),
    (re.compile(r"^(g_worker|g_writer)\["), "worker links"),
    (re.compile(r"^u_ctrl\."), "control registers"),
    (re.compile(r"\."), "other"),
]
PORT_GROUPS = [
    (re.compile(r"^in_"), "ingress bus"),
    (re.compile(r"^eg_"), "egress bus"),
    (re.compile(r"^ahb_"), "control registers"),
    (re.compile(r"^scan_"), "test controls"),
    (re.compile(r"^(rst_n|hresetn)$"), "resets"),
]
SCAN_CELL_PINS = {"SI", "SE"}
SCAN_WORKER_PINS = {"scan_in", "scan_en", "scan_mode"}
CONE_LEVELS = 6
CONE_WIDTH = 256


def fail(message):
    raise SplitError(message)


def check_file(path, kind):
    if not os.path.isfile(path):
        fail(f"{kind} {path} does not exist")
    if os.path.getsize(path) == 0:
        fail(f"{kind} {path} is empty")


def read_lefs(paths):
    masters = {}
    for path in paths:
        check_file(path, "LEF")
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    master = fields[1]
                    masters[master] = {"area": 0.0, "outputs": set(), "inputs": set()}
                elif master is None:
                    continue
                elif fields[0] == "SIZE":
                    masters[master]["area"] = float(fields[1]) * float(fields[3])
                elif fields[0] == "PIN":
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin is not None:
                    if fields[1] == "OUTPUT":
                        masters[master]["outputs"].add(pin)
                    elif fields[1] == "INPUT":
                        masters[master]["inputs"].add(pin)
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                    pin = None
                elif fields[0] == "END" and len(fields) > 1 and fields[1] == master:
                    master = None
    if not masters:
        fail(f"no MACRO in {', '.join(paths)}")
    return masters


def read_def(path):
    check_file(path, "DEF")
    components = {}
    order = []
    clock_nets = set()
    declared = {}
    net_count = 0
    section = None
    entry = ""
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                header = SECTION_HEADER.match(text)
                if header:
                    section = header.group(1)
                    declared[section] = int(header.group(2))
                elif text.startswith(("COMPONENTS", "NETS")):
                    fail(f"{path}:{number}: cannot read section header '{text}'")
                continue
            if text == f"END {section}":
                if entry:
                    fail(f"{path}:{number}: unterminated entry in {section}")
                section = None
                continue
            if section == "COMPONENTS":
                entry += " " + text
                if not text.endswith(";"):
                    continue
                fields = entry.split()
                entry = ""
                if len(fields) < 4 or fields[0] != "-":
                    fail(f"{path}:{number}: cannot read component '{text}'")
                name = fields[1].replace("\\", "")
                if name in components:
                    fail(f"{path}:{number}: component {name} placed twice")
                components[name] = fields[2]
                order.append(name)
            else:
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    net_count += 1
                if "+ USE CLOCK" in text:
                    if net is None:
                        fail(f"{path}:{number}: USE CLOCK outside a net")
                    clock_nets.add(net)
    if section is not None:
        fail(f"{path}: {section} has no END")
    if "COMPONENTS" not in declared:
        fail(f"{path} has no COMPONENTS section")
    if "NETS" not in declared:
        fail(f"{path} has no NETS section")
    if len(components) != declared["COMPONENTS"]:
        fail(f"{path} declares {declared['COMPONENTS']} components and lists {len(components)}")
    if net_count != declared["NETS"]:
        fail(f"{path} declares {declared['NETS']} nets and lists {net_count}")
    if not components:
        fail(f"{path} has no components")
    return components, order, clock_nets


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
                   r"|//[^\n]*|/\*.*?\*/|\S", re.S)
CONSTANT = re.compile(r"^(\d+)'")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$")


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.masters = {}
        self.pins = {}
        self.aliases = []


def read_netlist(path):
    check_file(path, "netlist")
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    netlist = Netlist()
    position = 0
    count = len(tokens)

    def where():
        context = " ".join(tokens[max(0, position - 6):position + 1])
        return f"{path}: near '{context}'"

    def peek():
        if position >= count:
            fail(f"{path}: ends early")
        return tokens[position]

    def take(expected=None):
        nonlocal position
        if position >= count:
            fail(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            fail(f"{where()}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def name_of(token):
        if not IDENTIFIER.match(token):
            fail(f"{where()}: '{token}' is not a name")
        return token[1:] if token.startswith("\\") else token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"{where()}: expected a number, found '{token}'")
        return int(token)

    def select(name):
        if peek() != "[":
            return None
        take("[")
        high = number()
        low = high
        if peek() == ":":
            take(":")
            low = number()
        take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression():
        token = take()
        if token == "{":
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        constant = CONSTANT.match(token)
        if constant:
            return [None] * int(constant.group(1))
        name = name_of(token)
        bits = select(name)
        if bits is not None:
            return bits
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    # Read the module header
    take("module")
    netlist.module = name_of(take())
    take("(")
    while peek() != ")":
        take()
    take(")")
    take(";")

    # Read declarations, assignments and instances
    while True:
        token = take()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            vector = None
            if peek() == "[":
                take("[")
                high = number()
                take(":")
                low = number()
                take("]")
                vector = (high, low)
            while True:
                name = name_of(take())
                if vector is not None:
                    netlist.vectors[name] = vector
                if token != "wire":
                    if vector is None:
                        netlist.ports[name] = token
                    else:
                        step = -1 if vector[0] >= vector[1] else 1
                        for bit in range(vector[0], vector[1] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = token
                if take() == ";":
                    break
                if tokens[position - 1] != ",":
                    fail(f"{where()}: bad declaration")
            continue
        if token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail(f"{where()}: assignment widths differ")
            netlist.aliases += [pair for pair in zip(left, right) if None not in pair]
            continue
        master = name_of(token)
        instance = name_of(take())
        if instance in netlist.masters:
            fail(f"{where()}: instance {instance} appears twice")
        take("(")
        pins = {}
        while peek() != ")":
            take(".")
            pin = name_of(take())
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            for index, bit in enumerate(bits):
                if bit is not None:
                    pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"] = bit
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.masters[instance] = master
        netlist.pins[instance] = pins
    if position != count:
        fail(f"{path}: more than one module, the netlist must be flat")
    if not netlist.masters:
        fail(f"{path} has no instances")
    return netlist


def merge_aliases(netlist):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    # Join assigned nets, keeping a port name where there is one
    for left, right in netlist.aliases:
        left, right = root(left), root(right)
        if left == right:
            continue
        if right in netlist.ports:
            left, right = right, left
        parent[right] = left
    if not parent:
        return
    for pins in netlist.pins.values():
        for pin, net in pins.items():
            pins[pin] = root(net)


def compare(components, netlist, clock_nets, nets):
    for name, master in components.items():
        if PHYSICAL_MASTER.match(master):
            continue
        if name not in netlist.masters:
            fail(f"component {name} ({master}) is missing from the netlist")
        if netlist.masters[name] != master:
            fail(f"component {name} is {master} in the DEF and {netlist.masters[name]} in the netlist")
    for name in netlist.masters:
        if name not in components:
            fail(f"instance {name} of the netlist is missing from the DEF")
    for net in clock_nets:
        if net not in nets and net not in netlist.ports:
            fail(f"clock net {net} of the DEF is missing from the netlist")


class Design:
    def __init__(self, components, netlist, lefs, clock_nets):
        self.masters = netlist.masters
        self.pins = netlist.pins
        self.ports = netlist.ports
        self.lefs = lefs
        self.loads = defaultdict(list)
        self.drivers = {}
        self.ambiguous = 0

        # Check that every standard cell has a LEF view
        for master in set(self.masters.values()) | set(components.values()):
            if master not in lefs and "_ASAP7_" in master:
                fail(f"master {master} is in no LEF")

        # Sort pins into drivers and loads
        macro_pins = defaultdict(list)
        for instance, pins in self.pins.items():
            view = lefs.get(self.masters[instance])
            for pin, net in pins.items():
                if view is None:
                    macro_pins[net].append((instance, pin))
                elif pin in view["outputs"]:
                    self.drivers.setdefault(net, (instance, pin))
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, (None, port))
            else:
                self.loads[port].append((None, port))

        # Take a macro pin as the driver of a net that has no other
        # The netlist gives no pin directions, and the macro LEFs are not read for them.
        for net, pins in macro_pins.items():
            if net in self.drivers:
                self.loads[net] += pins
                continue
            if len(pins) > 1:
                self.ambiguous += 1
            self.drivers[net] = pins[0]
            self.loads[net] += pins[1:]
        self.nets = set(self.drivers) | set(self.loads)
        self.clock_nets = self.trace_clocks(clock_nets)
        self.cones = {}
        self.summaries = {}
        self.roots = {}

    def is_buffer(self, instance):
        return instance is not None and BUFFER_MASTER.match(self.masters[instance]) is not None

    def is_macro(self, instance):
        return instance is not None and self.masters[instance] not in self.lefs

    def output_net(self, instance):
        outputs = self.lefs[self.masters[instance]]["outputs"]
        for pin in outputs:
            if pin in self.pins[instance]:
                return self.pins[instance][pin]
        return None

    def input_nets(self, instance):
        inputs = self.lefs[self.masters[instance]]["inputs"]
        return [net for pin, net in self.pins[instance].items() if pin in inputs]

    def trace_clocks(self, clock_nets):
        # Follow the clock ports and the DEF clock nets through buffers and clock gates
        found = set(clock_nets) | {port for port in ("clk", "hclk") if port in self.ports}
        pending = list(found)
        while pending:
            net = pending.pop()
            for instance, pin in self.loads.get(net, ()):
                if instance is None:
                    continue
                master = self.masters[instance]
                if self.is_buffer(instance) or (master.startswith("ICG") and pin == "CLK"):
                    output = self.output_net(instance)
                    if output is not None and output not in found:
                        found.add(output)
                        pending.append(output)
        return found

    def is_clock_cell(self, instance):
        if instance.startswith(CLOCK_PREFIXES):
            return True
        return any(net in self.clock_nets for net in self.pins[instance].values())

    def root(self, net):
        # Walk up through buffers and inverters to the first other driver
        seen = []
        while net not in self.roots:
            driver = self.drivers.get(net)
            if driver is None or not self.is_buffer(driver[0]):
                break
            if net in seen:
                fail(f"buffer loop through net {net}")
            seen.append(net)
            inputs = self.input_nets(driver[0])
            if not inputs:
                break
            net = inputs[0]
        result = self.roots.get(net, net)
        for visited in seen:
            self.roots[visited] = result
        return result

    def port_group(self, port):
        for pattern, group in PORT_GROUPS:
            if pattern.search(port):
                return group
        return "other"

    def driver_group(self, net):
        driver = self.drivers.get(net)
        if driver is None:
            return None
        instance, pin = driver
        if instance is None:
            return self.port_group(pin)
        if self.is_macro(instance):
            master = self.masters[instance]
            base = pin.split("[")[0]
            if master.startswith("fakeram"):
                return "SRAM read data"
            if base == "scan_out":
                return "test controls"
            return "worker links" if master == "frg_worker" else "other"
        group = name_group(instance)
        if group is not None:
            return group
        return self.cone_group(instance)

    def cone_group(self, start):
        # Take the commonest group among the nearest named drivers, at most CONE_LEVELS gates up
        # Buffers on the way are not counted as levels.
        if start in self.cones:
            return self.cones[start]
        visited = {start}
        frontier = [start]
        result = None
        for _ in range(CONE_LEVELS):
            found = Counter()
            following = []
            for gate in frontier:
                for net in self.input_nets(gate):
                    driver = self.drivers.get(self.root(net))
                    if driver is None:
                        continue
                    instance, pin = driver
                    if instance is None or self.is_macro(instance) or name_group(instance) is not None:
                        found[self.driver_group(self.root(net))] += 1
                    elif instance not in visited:
                        visited.add(instance)
                        following.append(instance)
            if found:
                result = commonest(found)
                break
            frontier = following[:CONE_WIDTH]
            if not frontier:
                break
        self.cones[start] = result
        return result

    def load_group(self, instance, pin):
        # Sort one load into a scan pin, a far pin or a named cell
        if instance is None:
            group = self.port_group(pin)
            return ("scan", group) if group == "test controls" else ("far", group)
        master = self.masters[instance]
        base = pin.split("[")[0]
        if self.is_macro(instance):
            if base == "clk":
                return ("clock", None)
            if master.startswith("fakeram"):
                return ("far", "SRAM address and write data")
            if base in SCAN_WORKER_PINS:
                return ("scan", "test controls")
            if base == "rst_n":
                return ("far", "resets")
            return ("far", "worker links" if master == "frg_worker" else "other")
        if base in SCAN_CELL_PINS:
            return ("scan", "test controls")
        group = name_group(instance)
        return ("named", group) if group is not None else ("gate", None)

    def summary(self, net, active=None):
        # Count the loads that a net reaches through buffers and inverters
        if net in self.summaries:
            return self.summaries[net]
        active = active if active is not None else set()
        if net in active:
            fail(f"buffer loop through net {net}")
        active.add(net)
        total, scan = 0, 0
        far, named = Counter(), Counter()
        for instance, pin in self.loads.get(net, ()):
            if self.is_buffer(instance):
                output = self.output_net(instance)
                if output is not None:
                    below = self.summary(output, active)
                    total += below[0]
                    scan += below[1]
                    far.update(below[2])
                    named.update(below[3])
                    continue
            kind, group = self.load_group(instance, pin)
            if kind == "clock":
                continue
            total += 1
            if kind == "scan":
                scan += 1
            elif kind == "far":
                far[group] += 1
            elif kind == "named":
                named[group] += 1
        active.discard(net)
        self.summaries[net] = (total, scan, far, named)
        return self.summaries[net]

    def group(self, instance):
        # Take scan-only loads as test controls, then far loads (SRAM and worker inputs, output
        # ports), then the driver or the fan-in cone of an unnamed gate, then the named loads
        output = self.output_net(instance)
        total, scan, far, named_loads = self.summary(output) if output is not None else (0, 0, {}, {})
        if total and scan == total:
            return "test controls", "scan loads"
        if far:
            return commonest(far), "far loads"
        inputs = self.input_nets(instance)
        root = self.root(inputs[0]) if inputs else None
        group = self.driver_group(root) if root is not None else None
        if group is not None:
            driver = self.drivers[root][0]
            named = driver is None or self.is_macro(driver) or name_group(driver) is not None
            return group, "named driver" if named else "driver cone"
        if named_loads:
            return commonest(named_loads), "named loads"
        return "other", "none"


def name_group(instance):
    for pattern, group in NAME_GROUPS:
        if pattern.search(instance):
            return group
    return None


def commonest(counts):
    return min(counts, key=lambda group: (-counts[group], GROUPS.index(group)))


def step_of(name):
    match = NAME_PREFIX.match(name)
    if match is None:
        fail(f"cannot read a step from instance name {name}")
    prefix = match.group(0)
    if prefix in STEP_PREFIXES:
        return prefix, STEP_PREFIXES[prefix]
    if prefix.startswith("eco"):
        return prefix, "eco other"
    return prefix, f"other ({prefix})"


def row_of(name, design):
    if design is not None and design.is_clock_cell(name):
        return CLOCK_ROW, CLOCK_ROW
    if design is None and name.startswith(CLOCK_PREFIXES):
        return NAME_PREFIX.match(name).group(0), CLOCK_ROW
    if SYNTHESIS_NAME.match(name):
        return "_N_", SYNTHESIS_ROW
    return step_of(name)


def print_prefixes(components, order):
    prefixes = Counter()
    steps = {}
    for name in order:
        if not BUFFER_MASTER.match(components[name]):
            continue
        prefix, step = row_of(name, None)
        prefixes[prefix] += 1
        steps[prefix] = step
    print(f"buffer split: {'prefix':24s} {'cells':>7s}  step")
    for prefix, number in prefixes.most_common():
        print(f"buffer split: {prefix:24s} {number:7d}  {steps[prefix]}")
    print(f"buffer split: {'total':24s} {sum(prefixes.values()):7d}")


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(f"buffer split: {title}")
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(width)
                                                  for value, width in zip(row[1:], widths[1:])]
        print("buffer split:   " + "  ".join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--csv")
    parser.add_argument("--prefixes", action="store_true")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    started = time.time()

    # Read the layout
    print(f"buffer split: reading {args.def_file}")
    components, order, clock_nets = read_def(args.def_file)
    print(f"buffer split: {len(components)} components, {len(clock_nets)} clock nets")
    if args.prefixes:
        print_prefixes(components, order)
        return 0
    if not args.netlist:
        fail("--netlist is required")

    # Read the cell views
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lef_files = args.lef or [os.path.join(kit, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R")]
    lefs = read_lefs(lef_files)

    # Read the netlist and match it to the DEF
    print(f"buffer split: reading {args.netlist}")
    netlist = read_netlist(args.netlist)
    merge_aliases(netlist)
    print(f"buffer split: {len(netlist.masters)} instances, {len(netlist.ports)} port bits")
    design = Design(components, netlist, lefs, clock_nets)
    compare(components, netlist, clock_nets, design.nets)
    print(f"buffer split: {len(design.clock_nets)} clock nets after tracing from clk and hclk")
    if design.ambiguous:
        print(f"buffer split: {design.ambiguous} nets driven by macros only, first macro pin taken")

    # Sort every buffer and inverter into a row
    buffers = [name for name in order if BUFFER_MASTER.match(components[name])]
    steps = {}
    prefixes = defaultdict(Counter)
    for name in buffers:
        prefix, step = row_of(name, design)
        steps[name] = step
        prefixes[step][prefix] += 1
    repairs = [name for name in buffers if steps[name] not in (CLOCK_ROW, SYNTHESIS_ROW)]

    # Group the repair buffers by the nets that asked for them
    groups = {}
    rules = Counter()
    roots = Counter()
    root_groups = defaultdict(Counter)
    for name in repairs:
        group, rule = design.group(name)
        groups[name] = group
        rules[rule] += 1
        inputs = design.input_nets(name)
        root = design.root(inputs[0]) if inputs else f"(unconnected {name})"
        roots[root] += 1
        root_groups[root][group] += 1

    # Check that the rows add up
    if len(steps) != len(buffers) or sum(sum(counter.values()) for counter in prefixes.values()) != len(buffers):
        fail("step rows do not add up to the buffers of the DEF")
    if len(groups) != len(repairs) or sum(rules.values()) != len(repairs):
        fail("group rows do not add up to the repair buffers")

    def area(names):
        return sum(lefs[components[name]]["area"] for name in names)

    # Print the split by step
    present = [step for step in STEP_ORDER if step in prefixes]
    present += sorted(step for step in prefixes if step not in STEP_ORDER + [CLOCK_ROW, SYNTHESIS_ROW])
    present += [row for row in (CLOCK_ROW, SYNTHESIS_ROW) if row in prefixes]
    by_step = defaultdict(list)
    for name in buffers:
        by_step[steps[name]].append(name)
    rows = []
    for step in present:
        names = by_step[step]
        kinds = Counter(BUFFER_MASTER.match(components[name]).group(1) for name in names)
        rows.append([step, ",".join(sorted(prefixes[step])), kinds["BUF"], kinds["HB"], kinds["INV"],
                     len(names), f"{area(names):.2f}"])
    kinds = Counter(BUFFER_MASTER.match(components[name]).group(1) for name in buffers)
    rows.append(["total", "", kinds["BUF"], kinds["HB"], kinds["INV"], len(buffers), f"{area(buffers):.2f}"])
    print_table("buffers and inverters by step",
                ["step", "prefixes", "BUF", "HB", "INV", "cells", "area um2"], rows)
    step_rows = rows

    # Print the split by group and step
    repair_steps = [step for step in present if step not in (CLOCK_ROW, SYNTHESIS_ROW)]
    cells = defaultdict(list)
    for name in repairs:
        cells[(groups[name], steps[name])].append(name)
    rows = []
    for group in GROUPS:
        names = [name for step in repair_steps for name in cells[(group, step)]]
        if not names:
            continue
        rows.append([group] + [len(cells[(group, step)]) for step in repair_steps]
                    + [len(names), f"{area(names):.2f}"])
    rows.append(["total"] + [len(by_step[step]) for step in repair_steps]
                + [len(repairs), f"{area(repairs):.2f}"])
    print_table("repair buffers by group and step", ["group"] + repair_steps + ["cells", "area um2"], rows)
    group_rows = rows
    print("buffer split: group taken from " + ", ".join(f"{rule} {number}" for rule, number in rules.most_common()))

    # Print the nets with the most repair buffers
    rows = []
    for root, number in roots.most_common(args.top):
        driver = design.drivers.get(root)
        if driver is None:
            source = f"{root} (undriven)"
        elif driver[0] is None:
            source = f"port {root}"
        else:
            source = f"{driver[0]}/{driver[1]}"
        rows.append([source, root, commonest(root_groups[root]), number])
    print_table(f"{len(rows)} driver nets with the most repair buffers",
                ["driver", "net", "group", "buffers"], rows)

    # Write the tables
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "cells", "area_um2"])
            for row in step_rows:
                writer.writerow(["step", row[0], row[1], row[5], row[6]])
            columns = repair_steps + ["total"]
            for row in group_rows:
                for column, value in zip(columns, row[1:-1]):
                    writer.writerow(["group", row[0], column, value, ""])
                writer.writerow(["group", row[0], "area", "", row[-1]])
            for row in rows:
                writer.writerow(["net", row[0], row[2], row[3], ""])
        print(f"buffer split: wrote {args.csv}")
    print(f"buffer split: {len(repairs)} repair buffers of {len(buffers)} buffers and inverters, "
          f"{time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        sys.exit(main())
    except SplitError as error:
        print(f"buffer split: FAIL, {error}")
        sys.exit(1)
