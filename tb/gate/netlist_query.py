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


def macro_storage(root):
    """The memory array and output registers of each macro model, which lose their contents with the rail."""
    storage = {}
    for path in glob.glob(os.path.join(root, MACRO_MODELS, "*.sv")):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
            arrays = re.findall(r"logic\s*\[[^\]]*\]\s*(\w+)\s*\[0:(\d+)\]\s*;", match.group(3))
            outputs = re.findall(r"\boutput\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            if len(arrays) == 1:
                storage[match.group(1)] = {"array": arrays[0][0], "words": int(arrays[0][1]) + 1, "outputs": outputs}
    return storage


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
                if not transparent or len(path) > 24:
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


def reference(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_flops(args):
    if args.module:
        write_instance_state(args)
        return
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
            handle.write(f"assign top_flop_state[{position}] = `GATE_TOP.{reference(name)}.{pin};\n")
        handle.write("initial begin\n")
        for position, (name, pin) in enumerate(names):
            escaped = name.replace("\\", "\\\\").replace('"', '\\"')
            handle.write(f"  top_flop_names[{position}] = \"{escaped}\";\n")
        handle.write("end\n")
    print(f"{len(names)} flops in {args.top}")


def write_instance_state(args):
    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    top = modules.get(args.top)
    if top is None:
        fail(f"top {args.top} is in none of the netlists")
    child = modules.get(args.module)
    if child is None:
        fail(f"module {args.module} is in none of the netlists")
    instances = sorted(name for master, name, pins in top.instances if master == args.module)
    if not instances:
        fail(f"{args.top} holds no instance of {args.module}")
    kit = kit_directions(args.flow_home)
    storage = macro_storage(args.root)

    # Check that each port to be forced is wired to the instance alone, so that a force on it stays inside
    private = [port for group in args.private or [] for port in group.split(",") if port]
    for master, name, pins in top.instances:
        if master != args.module:
            continue
        for port in private:
            if port not in pins:
                fail(f"{name} has no port {port}")
            for net in pins[port]:
                if net.startswith("1'b"):
                    continue
                for other_master, other, other_pins in top.instances:
                    library = kit.get(kit_name(other_master)) or {"pins": {}}
                    for pin, nets in other_pins.items():
                        is_input = library["pins"].get(pin) == "input" or other_master == args.module
                        if net in nets and other != name and is_input:
                            fail(f"{name}.{port} shares {net} with {other}.{pin}")

    # Sort the cells of the module into flops and register files
    flops = []
    memories = []
    for master, name, pins in child.instances:
        if master in modules:
            fail(f"{args.module} holds the module {master} ({name}); only a flat netlist is read")
        if master in storage:
            memories.append((name, storage[master]))
            continue
        if not SEQUENTIAL_CELL.match(master) or master.startswith("ICG"):
            continue
        library = kit.get(kit_name(master))
        if library is None:
            fail(f"no model for cell {master} ({name})")
        output = [pin for pin, direction in library["pins"].items() if direction == "output"]
        if len(output) != 1:
            fail(f"cell {master} has outputs {output}")
        flops.append((name, output[0]))
    if not flops:
        fail(f"{args.module} holds no flop")
    words = sum(memory["words"] for name, memory in memories)

    prefix = args.module.upper()
    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/gate/netlist_query.py from " + ", ".join(args.netlist) + "\n")
        handle.write(f"localparam int {prefix}_FLOPS = {len(flops)};\n")
        handle.write(f"localparam int {prefix}_WORDS = {words};\n")
        for instance in instances:
            scope = f"`GATE_TOP.{reference(instance)}"
            handle.write(f"\n// {instance}\n")

            # A released word or read register keeps x until it is written
            for action in ("force", "release"):
                handle.write(f"task automatic {action}_words_{instance}();\n")
                for name, memory in memories:
                    cell = f"{scope}.{reference(name)}"
                    targets = [f"{cell}.{memory['array']}[{word}]" for word in range(memory["words"])]
                    targets += [f"{cell}.{port}" for port in memory["outputs"]]
                    for target in targets:
                        handle.write(f"  force {target} = 'x;\n" if action == "force" else f"  release {target};\n")
                handle.write("endtask\n\n")

            handle.write(f"function automatic int known_flops_{instance}();\n")
            handle.write("  int count = 0;\n")
            for name, pin in flops:
                handle.write(f"  count += !$isunknown({scope}.{reference(name)}.{pin});\n")
            handle.write("  return count;\nendfunction\n\n")

            handle.write(f"function automatic int known_words_{instance}();\n")
            handle.write("  int count = 0;\n")
            for name, memory in memories:
                cell = f"{scope}.{reference(name)}"
                for word in range(memory["words"]):
                    handle.write(f"  count += !$isunknown({cell}.{memory['array']}[{word}]);\n")
            handle.write("  return count;\nendfunction\n")
    print(f"{len(instances)} instances of {args.module}, each with {len(flops)} flops and {len(memories)} register "
          f"files of {words} words in all; {', '.join(private) or 'no port'} wired to each instance alone")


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


CLAMP_INSTANCE = re.compile(r"^g_worker\[(\d+)\]\.u_clamp\.g_bit\[(\d+)\]\.u_and$")


def write_clamps(args):
    modules = {}
    for path in args.netlist:
        modules.update(parse_netlist(path))
    top = modules.get(args.top)
    if top is None:
        fail(f"top {args.top} is in none of the netlists")
    child = modules.get(args.module)
    if child is None:
        fail(f"module {args.module} is in none of the netlists")
    workers = {}
    for master, name, pins in top.instances:
        match = re.fullmatch(r"u_worker(\d+)", name)
        if master == args.module and match:
            workers[int(match.group(1))] = pins
    if not workers:
        fail(f"{args.top} holds no instance u_worker<N> of {args.module}")
    kit = kit_directions(args.flow_home)

    # Join the top's assigned nets, then list the drivers and loads of each net
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in top.assigns:
        for a, b in zip(left, right):
            a, b = find(a), find(b)
            if a != b:
                parent[a] = b
    macros = macro_directions(args.root)
    drivers = defaultdict(list)
    loads = defaultdict(list)
    cells = {}
    for master, name, pins in top.instances:
        if master in modules:
            directions = modules[master].direction
        else:
            library = kit.get(kit_name(master)) or macros.get(master)
            if library is None:
                fail(f"no model for cell {master} ({name})")
            directions = library["pins"]
            cells[name] = (master, pins)
        for pin, nets in pins.items():
            names = modules[master].bits(pin) if master in modules else [pin] * len(nets)
            for net, bit in zip(nets, names):
                if net.startswith("1'b"):
                    continue
                entry = (name, pin, bit)
                if directions.get(pin) == "output":
                    drivers[find(net)].append(entry)
                else:
                    loads[find(net)].append(entry)

    # Find the clamp cells by name and check each one's pins
    clamps = defaultdict(dict)
    for name, (master, pins) in cells.items():
        match = CLAMP_INSTANCE.match(name)
        if not match:
            continue
        worker, position = int(match.group(1)), int(match.group(2))
        if worker not in workers:
            fail(f"clamp {name} names no worker instance of {args.top}")
        if not CLAMP_CELL.match(master) or set(pins) != {"A", "B", "Y"}:
            fail(f"clamp {name} is a {master}, not a two-input AND gate")
        if any(len(nets) != 1 or nets[0].startswith("1'b") for nets in pins.values()):
            fail(f"clamp {name} has a pin tied to a constant or unconnected: {pins}")
        source = drivers.get(find(pins["A"][0]), [])
        if len(source) != 1 or source[0][0] != f"u_worker{worker}":
            fail(f"clamp {name} takes {pins['A'][0]} on A, driven by {source}, not by an output of u_worker{worker}")
        clamps[worker][position] = (name, source[0][2], pins["B"][0])

    # Trace each clamp enable back through its buffer tree to one root per worker
    # The repair also buffers with pairs of inverters, so inverters are followed too, and every clamp
    # of a worker must reach the same root through the same parity.
    enables = {}
    for worker, bits in sorted(clamps.items()):
        roots = set()
        for name, port, net in bits.values():
            net = find(net)
            inversions = 0
            for depth in range(32):
                source = drivers.get(net, [])
                if len(source) != 1:
                    fail(f"the enable of clamp {name} has {len(source)} drivers on {net}")
                driver = source[0][0]
                master = cells.get(driver, ("", {}))[0]
                if INVERTER_CELL.match(master):
                    inversions += 1
                elif not BUFFER_CELL.match(master):
                    break
                net = find(cells[driver][1]["A"][0])
            roots.add((source[0][0], source[0][1], net, inversions % 2))
        if len(roots) != 1:
            fail(f"the clamps of u_worker{worker} take their enable from {len(roots)} roots: {sorted(roots)[:4]}")
        enables[worker] = roots.pop()
    if len({root[2] for root in enables.values()}) != len(enables):
        fail(f"two workers share a clamp enable: {enables}")

    # Check that every loaded output bit of each worker reaches the top through its clamp alone
    outputs = [bit for port in child.ports if child.direction.get(port) == "output" for bit in child.bits(port)]
    expected_bits = None
    total = 0
    for worker, pins in sorted(workers.items()):
        guarded = {port: name for name, port, enable in clamps[worker].values()}
        unloaded = []
        for port in outputs:
            name = port.split("[")[0]
            nets = pins.get(name, [])
            position = child.bits(name).index(port)
            net = nets[position] if position < len(nets) else None
            reached = loads.get(find(net), []) if net and not net.startswith("1'b") else []
            if not reached:
                unloaded.append(port)
                if port in guarded:
                    fail(f"u_worker{worker}.{port} has a clamp but no load")
                continue
            if port not in guarded:
                fail(f"u_worker{worker}.{port} reaches {reached[:3]} without a clamp")
            if len(reached) != 1 or reached[0][:2] != (guarded[port], "A"):
                fail(f"u_worker{worker}.{port} reaches {reached[:3]} besides its clamp {guarded[port]}")
        count = len(clamps[worker])
        if count != len(outputs) - len(unloaded):
            fail(f"u_worker{worker} has {count} clamps for {len(outputs) - len(unloaded)} loaded output bits")
        bits = sorted((position, port) for position, (name, port, enable) in clamps[worker].items())
        if expected_bits is None:
            expected_bits = bits
        elif bits != expected_bits:
            fail(f"the clamps of u_worker{worker} guard other bits than those of u_worker{min(workers)}")
        total += count
        ports = sorted({port.split("[")[0] for port in unloaded})
        print(f"u_worker{worker}: {count} clamps on {count} of {len(outputs)} output bits, enable from "
              f"{enables[worker][0]}.{enables[worker][1]}; without a load: {', '.join(ports) or 'none'}")
    if len(clamps) != len(workers):
        fail(f"{len(workers)} workers, clamps for {len(clamps)}")
    if args.expect is not None and total != args.expect:
        fail(f"{total} clamp cells, expected {args.expect}")

    # Write one vector of clamp outputs and inputs per worker, in the order of the clamp bits
    size = len(expected_bits)
    with open(args.out, "w") as handle:
        handle.write("// Generated by tb/gate/netlist_query.py from " + ", ".join(args.netlist) + "\n")
        handle.write(f"localparam int CLAMP_WORKERS = {len(workers)};\n")
        handle.write(f"localparam int CLAMP_BITS = {size};\n")
        handle.write("wire [CLAMP_WORKERS-1:0] clamp_enable;\n")
        handle.write("wire [CLAMP_WORKERS-1:0][CLAMP_BITS-1:0] clamp_out;\n")
        handle.write("wire [CLAMP_WORKERS-1:0][CLAMP_BITS-1:0] clamp_in;\n")
        handle.write("string clamp_cells [CLAMP_WORKERS][CLAMP_BITS];\n")
        handle.write("string clamp_ports [CLAMP_BITS];\n")
        for worker in sorted(workers):
            cell, pin, net, odd = enables[worker]
            invert = "~" if odd else ""
            handle.write(f"assign clamp_enable[{worker}] = {invert}`GATE_TOP.{reference(cell)}.{pin};\n")
            for index, (position, port) in enumerate(expected_bits):
                name = clamps[worker][position][0]
                handle.write(f"assign clamp_out[{worker}][{index}] = `GATE_TOP.{reference(name)}.Y;\n")
                handle.write(f"assign clamp_in[{worker}][{index}] = `GATE_TOP.{reference(name)}.A;\n")
        handle.write("initial begin\n")
        for index, (position, port) in enumerate(expected_bits):
            handle.write(f"  clamp_ports[{index}] = \"{port}\";\n")
        for worker in sorted(workers):
            for index, (position, port) in enumerate(expected_bits):
                handle.write(f"  clamp_cells[{worker}][{index}] = \"{clamps[worker][position][0]}\";\n")
        handle.write("end\n")
    print(f"{total} clamp cells on {len(workers)} workers, {size} each")


def read_case(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    return dict(line.split("=", 1) for line in lines if "=" in line)


def cut_link(args):
    fields = read_case(args.case)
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


def open_clamp(args):
    fields = read_case(args.case)
    for key in ("clamp", "source", "buffer"):
        if key not in fields:
            fail(f"case {args.case} gives no {key}")
    design = Design(args.netlist, args.top, args.flow_home, args.root)
    found = [index for index, cell in enumerate(design.cells) if cell[1] == fields["clamp"]]
    if len(found) != 1:
        fail(f"clamp {fields['clamp']} is not a cell of {args.top}")
    master, name, pins, directions = design.cells[found[0]]
    if not CLAMP_CELL.match(master) or set(pins) != {"A", "B", "Y"}:
        fail(f"{name} is a {master}, not a two-input AND clamp")
    if design.kit.get(kit_name(fields["buffer"])) is None or not BUFFER_CELL.match(fields["buffer"]):
        fail(f"{fields['buffer']} is not a buffer of the kit")

    # Check that the clamp takes the named worker output on A
    driver = design.driver.get(design.find(pins["A"][0]))
    source = design.cells[driver[0]][1] if driver else None
    if source is None or not source.startswith(fields["source"] + "/"):
        fail(f"{name} takes {pins['A'][0]} on A, driven by {source}, not by {fields['source']}")

    # Put the buffer in place of the AND gate in the text, so that the enable on B is lost
    with open(args.netlist[0]) as handle:
        text = handle.read()
    match = re.search(r"\b(\w+)(\s+)" + re.escape(reference(name)) + r"\s*\((.*?)\);", text, re.S)
    if match is None or match.group(1) != master:
        fail(f"instance {name} not found in the text of {args.netlist[0]}")
    connections = re.findall(r"\.(A|Y)\s*\(([^)]*)\)", match.group(3))
    if len(connections) != 2:
        fail(f"instance {name} does not connect A and Y once each")
    body = ",\n    ".join(f".{pin}({net})" for pin, net in connections)
    replacement = f"{fields['buffer']}{match.group(2)}{reference(name)} ({body});"
    with open(args.out, "w") as handle:
        handle.write(text[:match.start()] + replacement + text[match.end():])
    print(f"clamp {name} of {fields['source']} (A from {source}) replaced by {fields['buffer']} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["chains", "outputs", "flops", "cells", "cut", "open-clamp", "clamps"])
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top")
    parser.add_argument("--module")
    parser.add_argument("--chains", type=int, default=0)
    parser.add_argument("--case")
    parser.add_argument("--private", action="append")
    parser.add_argument("--expect", type=int)
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    actions = {"chains": write_chains, "outputs": write_outputs, "flops": write_flops, "cells": write_cells,
               "cut": cut_link, "open-clamp": open_clamp, "clamps": write_clamps}
    actions[args.action](args)


if __name__ == "__main__":
    main()
