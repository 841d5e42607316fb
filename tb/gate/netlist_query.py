#!/usr/bin/env python3
# Netlist queries for the gate-level checks

import argparse
import glob
import os
import re
import sys
from collections import defaultdict, deque

KIT_MODELS = "platforms/asap7/verilog/stdcell"
MACRO_MODELS = "sim/macros"
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")

# Cells that pass a scan bit unchanged or inverted on its way to the next stage
BUFFER_CELL = re.compile(r"^(BUF|HB\d)")
INVERTER_CELL = re.compile(r"^INV")
CLAMP_CELL = re.compile(r"^AND2x")
SEQUENTIAL_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF|ICG)")


def fail(message):
    print(f"netlist query: FAIL, {message}", flush=True)
    sys.exit(1)


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    pattern = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_$][A-Za-z0-9_$]*|\d+|\S")
    for match in pattern.finditer(text):
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        yield word


def expand_constant(word):
    width, value = word.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return ["1'b" + b for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


def parse_expression(stream, module):
    word = next(stream)
    if word == "{":
        bits = []
        while True:
            bits.extend(parse_expression(stream, module))
            word = next(stream)
            if word == "}":
                return bits
            if word != ",":
                fail(f"unexpected '{word}' in a concatenation of {module.name}")
    if "'" in word:
        return expand_constant(word)
    name = word
    peek = next(stream)
    if peek == "[":
        msb = int(next(stream))
        word = next(stream)
        if word == ":":
            lsb = int(next(stream))
            next(stream)
            step = -1 if msb >= lsb else 1
            bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        else:
            bits = [f"{name}[{msb}]"]
        stream.push(next(stream))
        return bits
    stream.push(peek)
    return module.bits(name)


class Stream:
    def __init__(self, iterator):
        self.iterator = iterator
        self.back = []

    def __iter__(self):
        return self

    def __next__(self):
        if self.back:
            return self.back.pop()
        return next(self.iterator)

    def push(self, word):
        self.back.append(word)


def parse_netlist(path):
    if not os.path.isfile(path):
        fail(f"netlist {path} does not exist")
    with open(path) as handle:
        stream = Stream(tokens(handle.read()))
    modules = {}
    module = None
    for word in stream:
        if word == "module":
            module = Module(next(stream))
            word = next(stream)
            if word == "(":
                while word != ")":
                    word = next(stream)
                    if word not in (",", ")"):
                        module.ports.append(word)
                next(stream)
            modules[module.name] = module
        elif word == "endmodule":
            module = None
        elif module is None:
            continue
        elif word in ("input", "output", "inout", "wire"):
            kind = word
            word = next(stream)
            declared_range = None
            if word == "[":
                msb = int(next(stream))
                next(stream)
                lsb = int(next(stream))
                next(stream)
                declared_range = (msb, lsb)
                word = next(stream)
            while True:
                if declared_range:
                    module.ranges[word] = declared_range
                if kind != "wire":
                    module.direction[word] = kind
                word = next(stream)
                if word == ";":
                    break
                word = next(stream)
        elif word == "assign":
            left = parse_expression(stream, module)
            next(stream)
            right = parse_expression(stream, module)
            next(stream)
            module.assigns.append((left, right))
        else:
            master = word
            name = next(stream)
            if name == "#":
                fail(f"parameterized instance of {master} in {module.name}")
            pins = {}
            next(stream)
            while True:
                word = next(stream)
                if word == ")":
                    break
                if word == ",":
                    continue
                if word != ".":
                    fail(f"positional connection on {name} in {module.name}")
                pin = next(stream)
                next(stream)
                word = next(stream)
                if word == ")":
                    pins[pin] = []
                    continue
                stream.push(word)
                pins[pin] = parse_expression(stream, module)
                next(stream)
            next(stream)
            module.instances.append((master, name, pins))
    if not modules:
        fail(f"no module in {path}")
    return modules


def kit_directions(flow_home):
    directions = {}
    files = glob.glob(os.path.join(flow_home, KIT_MODELS, "*RVT*.v"))
    if not files:
        fail(f"no cell models under {os.path.join(flow_home, KIT_MODELS)}")
    files += glob.glob(os.path.join(os.path.dirname(os.path.abspath(__file__)), "cells", "*.v"))
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", match.group(3)):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            ports = [p.strip() for p in match.group(2).split(",") if p.strip()]
            directions[match.group(1)] = {"ports": ports, "pins": pins}
    return directions


def macro_directions(root):
    directions = {}
    for path in glob.glob(os.path.join(root, MACRO_MODELS, "*.sv")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output)\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                pins[declaration.group(2)] = declaration.group(1)
            directions[match.group(1)] = {"ports": list(pins), "pins": pins}
    return directions


def kit_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


class Design:
    """The netlists flattened below one top, with every net's driver and loads."""

    def __init__(self, netlists, top, flow_home, root):
        self.modules = {}
        for path in netlists:
            self.modules.update(parse_netlist(path))
        if top not in self.modules:
            fail(f"top {top} is in none of {', '.join(netlists)}")
        self.kit = kit_directions(flow_home)
        self.macros = macro_directions(root)
        self.parent = {}
        self.cells = []
        self.top = self.modules[top]
        self.flatten(self.top, "", {})
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (master, name, pins, direction) in enumerate(self.cells):
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    net = self.find(net)
                    if direction.get(pin) == "output":
                        self.driver[net] = (index, pin, bit)
                    else:
                        self.loads[net].append((index, pin, bit))

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, module, prefix, bindings):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return bindings.get(bit, prefix + bit)

        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(net(a), net(b))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                child_bindings = {}
                for pin, nets in pins.items():
                    child_bits = child.bits(pin)
                    if len(child_bits) != len(nets):
                        fail(f"{prefix}{name}.{pin} has {len(nets)} bits, the module {len(child_bits)}")
                    for inner, outer in zip(child_bits, nets):
                        child_bindings[inner] = net(outer)
                self.flatten(child, prefix + name + "/", child_bindings)
                continue
            library = self.kit.get(kit_name(master)) or self.macros.get(master)
            if library is None:
                fail(f"no model for cell {master} ({prefix}{name})")
            flat_pins = {pin: [net(bit) for bit in nets] for pin, nets in pins.items()}
            self.cells.append((master, prefix + name, flat_pins, library["pins"]))

    def step(self, net):
        """Follow one net to the scan inputs and scan outputs it reaches through buffers, inverters and clamps.

        A clamp is an AND gate whose other input is held at 1 in scan mode. The enable of a clamp also fans out
        to AND gates, so only the stages reached through the fewest AND gates count.
        """
        reached = []
        queue = deque([(net, 0, 0, [])])
        seen = {net}
        while queue:
            current, inversions, gates, path = queue.popleft()
            for index, pin, bit in self.loads.get(current, []):
                master = self.cells[index][0]
                if pin == "SI" and master.startswith("SDF"):
                    reached.append(("flop", index, inversions, gates, path))
                    continue
                transparent = BUFFER_CELL.match(master) or INVERTER_CELL.match(master) or CLAMP_CELL.match(master)
                if not transparent or len(path) > 8:
                    continue
                output = self.cells[index][2].get("Y", [None])[0]
                if output is None or output in seen:
                    continue
                seen.add(output)
                queue.append((output, inversions + (1 if INVERTER_CELL.match(master) else 0),
                              gates + (1 if CLAMP_CELL.match(master) else 0), path + [self.cells[index][1]]))
            if current in self.scan_out_nets:
                reached.append(("port", self.scan_out_nets[current], inversions, gates, path))
        if reached:
            fewest = min(r[3] for r in reached)
            reached = [r for r in reached if r[3] == fewest]
        return [(r[0], r[1], r[2], r[4]) for r in reached]

    def trace_chains(self, count):
        self.scan_out_nets = {}
        for chain in range(count):
            self.scan_out_nets[self.find(f"scan_out[{chain}]")] = chain
        chains = []
        on_chain = set()
        for chain in range(count):
            net = self.find(f"scan_in[{chain}]")
            flops = []
            inversions = 0
            while True:
                reached = self.step(net)
                flop_steps = [r for r in reached if r[0] == "flop"]
                port_steps = [r for r in reached if r[0] == "port"]
                if len(flop_steps) + len(port_steps) != 1:
                    where = self.cells[flops[-1]][1] if flops else f"scan_in[{chain}]"
                    names = [self.cells[r[1]][1] if r[0] == "flop" else f"scan_out[{r[1]}]" for r in reached]
                    fail(f"chain {chain} after {len(flops)} flops ({where}) reaches {len(reached)} next stages: {names[:4]}")
                if port_steps:
                    kind, out_chain, step_inversions, path = port_steps[0]
                    if out_chain != chain:
                        fail(f"chain {chain} ends at scan_out[{out_chain}]")
                    inversions += step_inversions
                    break
                kind, index, step_inversions, path = flop_steps[0]
                if index in on_chain:
                    fail(f"chain {chain} reaches {self.cells[index][1]} a second time")
                on_chain.add(index)
                flops.append(index)
                inversions += step_inversions + 1
                net = self.cells[index][2].get("QN", self.cells[index][2].get("Q", [None]))[0]
                if "Q" in self.cells[index][2]:
                    inversions -= 1
            chains.append((chain, len(flops), inversions % 2, flops))
        scan_flops = [i for i, cell in enumerate(self.cells) if cell[0].startswith("SDF")]
        off_chain = [self.cells[i][1] for i in scan_flops if i not in on_chain]
        return chains, off_chain


def write_chains(args):
    design = Design(args.netlist, args.top, args.flow_home, args.root)
    chains, off_chain = design.trace_chains(args.chains)
    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/gate/netlist_query.py from " + ", ".join(args.netlist) + "\n")
        handle.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        lengths = ", ".join(str(c[1]) for c in chains)
        inverts = ", ".join(f"1'b{c[2]}" for c in chains)
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")
        handle.write(f"localparam int SCAN_FLOPS_OFF_CHAIN = {len(off_chain)};\n")
    for chain, length, inverts, flops in chains:
        print(f"chain {chain}: {length} flops, {'inverting' if inverts else 'not inverting'}, "
              f"from {design.cells[flops[0]][1] if flops else '-'} to {design.cells[flops[-1]][1] if flops else '-'}")
    non_scan = [cell[1] for cell in design.cells if SEQUENTIAL_CELL.match(cell[0]) and not cell[0].startswith(("SDF", "ICG"))]
    print(f"{sum(c[1] for c in chains)} flops on {len(chains)} chains, {len(off_chain)} scan flops on no chain, "
          f"{len(non_scan)} flops without scan")
    for name in off_chain[:10]:
        print(f"  scan flop on no chain: {name}")
    for name in non_scan[:10]:
        print(f"  flop without scan: {name}")
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain")


def write_outputs(args):
    design_modules = {}
    for path in args.netlist:
        design_modules.update(parse_netlist(path))
    top = design_modules.get(args.top)
    if top is None:
        fail(f"top {args.top} is in none of the netlists")
    child = design_modules.get(args.module)
    if child is None:
        fail(f"module {args.module} is in none of the netlists")
    instances = sorted(name for master, name, pins in top.instances if master == args.module)
    if not instances:
        fail(f"{args.top} holds no instance of {args.module}")
    outputs = [port for port in child.ports if child.direction.get(port) == "output"]
    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/gate/netlist_query.py from " + ", ".join(args.netlist) + "\n")
        for instance in instances:
            handle.write(f"`define FORCE_{instance.upper()}_OUTPUTS \\\n")
            for port in outputs:
                handle.write(f"  force `GATE_TOP.{instance}.{port} = 'x; \\\n")
            handle.write("\n")
            handle.write(f"`define RELEASE_{instance.upper()}_OUTPUTS \\\n")
            for port in outputs:
                handle.write(f"  release `GATE_TOP.{instance}.{port}; \\\n")
            handle.write("\n")
    print(f"{len(instances)} instances of {args.module}, {len(outputs)} output ports each: {', '.join(outputs)}")


def write_flops(args):
    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    top = modules.get(args.top)
    if top is None:
        fail(f"top {args.top} is in none of the netlists")
    kit = kit_directions(args.flow_home)
    names = []
    for master, name, pins in top.instances:
        if master in modules or not SEQUENTIAL_CELL.match(master) or master.startswith("ICG"):
            continue
        library = kit.get(kit_name(master))
        if library is None:
            fail(f"no model for cell {master} ({name})")
        output = [pin for pin, direction in library["pins"].items() if direction == "output"]
        if len(output) != 1:
            fail(f"cell {master} has outputs {output}")
        names.append((name, output[0]))
    if not names:
        fail(f"{args.top} holds no flop")
    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/gate/netlist_query.py from " + ", ".join(args.netlist) + "\n")
        handle.write(f"localparam int TOP_FLOPS = {len(names)};\n")
        handle.write("wire [TOP_FLOPS-1:0] top_flop_state;\n")
        handle.write("string top_flop_names [TOP_FLOPS];\n")
        for position, (name, pin) in enumerate(names):
            reference = f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name
            handle.write(f"assign top_flop_state[{position}] = `GATE_TOP.{reference}.{pin};\n")
        handle.write("initial begin\n")
        for position, (name, pin) in enumerate(names):
            escaped = name.replace("\\", "\\\\").replace('"', '\\"')
            handle.write(f"  top_flop_names[{position}] = \"{escaped}\";\n")
        handle.write("end\n")
    print(f"{len(names)} flops in {args.top}")


def write_cells(args):
    masters = set()
    for path in args.netlist:
        for module in parse_netlist(path).values():
            for master, name, pins in module.instances:
                masters.add(master)
    kit = kit_directions(args.flow_home)
    count = 0
    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/gate/netlist_query.py from " + ", ".join(args.netlist) + "\n")
        handle.write("// LVT and SLVT cells take the function of the kit's RVT model of the same cell\n")
        for master in sorted(masters):
            if not VT_SUFFIX.search(master):
                continue
            library = kit.get(kit_name(master))
            if library is None:
                fail(f"no RVT model for {master}")
            ports = library["ports"]
            handle.write(f"module {master} ({', '.join(ports)});\n")
            for port in ports:
                handle.write(f"  {library['pins'][port]} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in ports)
            handle.write(f"  {kit_name(master)} rvt ({connections});\n")
            handle.write("endmodule\n\n")
            count += 1
    print(f"{count} LVT and SLVT cells mapped to their RVT models")


def cut_link(args):
    with open(args.case) as handle:
        fields = dict(line.split("=", 1) for line in handle.read().split() if "=" in line)
    design = Design(args.netlist, args.top, args.flow_home, args.root)
    chains, off_chain = design.trace_chains(int(fields["chains"]))
    chain = int(fields["chain"])
    stage = int(fields["stage"])
    index = chains[chain][3][stage]
    name = design.cells[index][1]
    with open(args.netlist[0]) as handle:
        text = handle.read()
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"
    match = re.search(r"\b\w+\s+" + escaped + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        fail(f"instance {name} not found in the text of {args.netlist[0]}")
    body = match.group(1)
    new_body, replaced = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
    if replaced != 1:
        fail(f"instance {name} has {replaced} SI pins")
    with open(args.out, "w") as handle:
        handle.write(text[:match.start(1)] + new_body + text[match.end(1):])
    print(f"chain {chain} cut at stage {stage}: {name}.SI tied to 0 in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["chains", "outputs", "flops", "cells", "cut"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--module")
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--case")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    {"chains": write_chains, "outputs": write_outputs, "flops": write_flops, "cells": write_cells, "cut": cut_link}[args.action](args)


if __name__ == "__main__":
    main()
