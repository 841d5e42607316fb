#!/usr/bin/env python3
"""Hand-off view check."""

import argparse
import mmap
import os
import re
import struct
import sys

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout",
              "I": "input", "O": "output", "B": "inout"}
KINDS = {"v": "netlist", "lef": "LEF", "lib": "Liberty", "spef": "SPEF", "gds": "GDS", "sdc": "SDC", "upf": "UPF"}
SHOWN = 5


def count(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def bit_name(name, index):
    return name if index is None else "%s[%d]" % (name, index)


def split_bit(text):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", text)
    if match:
        return match.group(1), int(match.group(2))
    return text, None


class Ports:
    """Signal ports of one view, bit by bit, with each bus's declared range."""

    def __init__(self, view):
        self.view = view
        self.bits = {}
        self.ranges = {}
        self.supplies = set()

    def add(self, name, index, direction):
        self.bits[bit_name(name, index)] = direction

    def add_bus(self, name, first, last, direction):
        self.ranges[name] = (first, last)
        step = 1 if last >= first else -1
        for index in range(first, last + step, step):
            self.add(name, index, direction)

    def buses(self):
        return len({split_bit(bit)[0] for bit in self.bits if split_bit(bit)[1] is not None})


def read_netlist(path, design):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(design), text)
    if not start:
        raise ValueError("no module %s" % design)
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]

    # Walk the tokens: a direction opens a declaration, which ends at ';' or ')'
    ports = Ports("netlist")
    direction = None
    span = None
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[\s*\d+\s*:\s*\d+\s*\]|[;()]")
    for match in token.finditer(body):
        word = match.group(0)
        if word in ("input", "output", "inout"):
            direction = word
            span = None
        elif word in (";", ")"):
            direction = None
        elif direction is None or word == "(":
            continue
        elif word.startswith("["):
            first, last = (int(value) for value in re.findall(r"\d+", word))
            span = (first, last)
        elif word in ("wire", "reg", "logic", "signed"):
            continue
        else:
            name = word.lstrip("\\")
            if span:
                ports.add_bus(name, span[0], span[1], direction)
            else:
                ports.add(name, None, direction)
    return ports


def read_lef(path, design):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", " ", text)
    busbits = re.search(r'BUSBITCHARS\s+"(.)(.)"', text)
    opening, closing = busbits.groups() if busbits else ("[", "]")
    macro = re.search(r"^\s*MACRO\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % (re.escape(design), re.escape(design)),
                      text, re.M | re.S)
    if not macro:
        raise ValueError("no MACRO %s" % design)
    body = macro.group(1)
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", body, re.M):
        raise ValueError("MACRO %s has no SIZE" % design)

    ports = Ports("LEF")
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", body, re.M | re.S):
        name = pin.group(1).replace("\\", "")
        name = name.replace(opening, "[").replace(closing, "]")
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            ports.supplies.add(name)
            continue
        if not direction:
            raise ValueError("pin %s has no DIRECTION" % name)
        base, index = split_bit(name)
        ports.add(base, index, direction.group(1).lower())
    return ports


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.children = []

    def name(self):
        return self.args.strip().strip('"')

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;?")
    root = Group("root", "")
    stack = [root]
    for match in token.finditer(text):
        if match.group(1):
            group = Group(match.group(1), match.group(2))
            stack[-1].children.append(group)
            stack.append(group)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ValueError("unbalanced braces")
            stack.pop()
        elif match.group(3):
            stack[-1].attrs[match.group(3)] = match.group(4).strip().strip('"')
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def read_liberty(path, design):
    with open(path) as handle:
        library = parse_liberty(handle.read()).find("library")
    if len(library) != 1:
        raise ValueError("expected one library group")
    library = library[0]
    cells = [cell for cell in library.find("cell") if cell.name() == design]
    if not cells:
        raise ValueError("no cell %s" % design)
    cell = cells[0]

    types = {}
    for group in library.find("type") + cell.find("type"):
        if "bit_from" not in group.attrs or "bit_to" not in group.attrs:
            raise ValueError("type %s has no bit_from or bit_to" % group.name())
        types[group.name()] = (int(group.attrs["bit_from"]), int(group.attrs["bit_to"]))

    ports = Ports("Liberty")
    ports.library = library.name()
    ports.conditions = (library.attrs.get("nom_process"), library.attrs.get("nom_voltage"),
                        library.attrs.get("nom_temperature"))
    for group in cell.children:
        if group.kind == "pg_pin":
            ports.supplies.add(group.name())
        elif group.kind == "pin":
            for name in re.split(r"[\s,]+", group.name()):
                if "direction" not in group.attrs:
                    raise ValueError("pin %s has no direction" % name)
                base, index = split_bit(name)
                ports.add(base, index, group.attrs["direction"])
        elif group.kind == "bus":
            read_liberty_bus(ports, group, types)
    return ports


def read_liberty_bus(ports, bus, types):
    name = bus.name()
    kind = bus.attrs.get("bus_type")
    if kind not in types:
        raise ValueError("bus %s has no known bus_type" % name)
    first, last = types[kind]
    ports.ranges[name] = (first, last)
    width = abs(first - last) + 1
    members = bus.find("pin")

    # A bus without pin groups takes its direction for every bit of its type
    if not members:
        if "direction" not in bus.attrs:
            raise ValueError("bus %s has no direction" % name)
        ports.add_bus(name, first, last, bus.attrs["direction"])
        return
    seen = 0
    for pin in members:
        direction = pin.attrs.get("direction", bus.attrs.get("direction"))
        if direction is None:
            raise ValueError("pin %s of bus %s has no direction" % (pin.name(), name))
        for member in re.split(r"[\s,]+", pin.name()):
            span = re.fullmatch(r"(?:%s)?\[?(\d+)(?::(\d+))?\]?" % re.escape(name), member)
            if not span:
                raise ValueError("pin %s does not belong to bus %s" % (member, name))
            low = int(span.group(1))
            high = int(span.group(2)) if span.group(2) else low
            step = 1 if high >= low else -1
            for index in range(low, high + step, step):
                ports.add(name, index, direction)
                seen += 1
    if seen != width:
        raise ValueError("bus %s lists %d bits of its %d" % (name, seen, width))


def read_spef(path, design):
    ports = Ports("SPEF")
    names = {}
    section = None
    designed = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("*") and not fields[0][1:].isdigit():
                section = fields[0]
                if section == "*DESIGN":
                    if line.split('"')[1] != design:
                        raise ValueError("*DESIGN is not %s" % design)
                    designed = True
                if section in ("*D_NET", "*R_NET"):
                    break
                continue
            if section == "*NAME_MAP":
                names[fields[0]] = fields[1]
            elif section == "*PORTS":
                name = names.get(fields[0], fields[0]).replace("\\", "")
                if fields[1] not in DIRECTIONS:
                    raise ValueError("port %s has direction %s" % (name, fields[1]))
                base, index = split_bit(name)
                ports.add(base, index, DIRECTIONS[fields[1]])
    if not designed:
        raise ValueError("no *DESIGN line")
    return ports


def check_gds(path, design):
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise ValueError("no GDSII header record")
        name = design.encode()
        if len(name) % 2:
            name += b"\x00"
        record = struct.pack(">H", len(name) + 4) + b"\x06\x06" + name
        if data.find(record) < 0:
            raise ValueError("no structure %s" % design)
    return design


def check_sdc(path, netlist):
    with open(path) as handle:
        text = handle.read()
    if "create_clock" not in text:
        raise ValueError("no create_clock")
    names = set(netlist.bits) | {split_bit(bit)[0] for bit in netlist.bits}
    named = set()
    unknown = set()
    for group in re.finditer(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", text):
        for pattern in (group.group(1) or group.group(2)).split():
            named.add(pattern)

    # Only * and ? are wildcards in a port pattern, and brackets stand for themselves
    for pattern in named:
        if "*" in pattern or "?" in pattern:
            regex = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                       for char in pattern))
            if not any(regex.fullmatch(name) for name in names):
                unknown.add(pattern)
        elif pattern not in names:
            unknown.add(pattern)
    if unknown:
        raise ValueError("ports not in the netlist: %s" % " ".join(sorted(unknown)[:SHOWN]))
    return len(named)


def read_upf(path, design):
    with open(path) as handle:
        text = handle.read()
    top = re.search(r"^\s*set_design_top\s+(\S+)", text, re.M)
    if not top or top.group(1) != design:
        raise ValueError("set_design_top is not %s" % design)
    return set(re.findall(r"^\s*create_supply_port\s+(\S+)", text, re.M))


def compare(reference, other, label):
    faults = []
    missing = sorted(set(reference.bits) - set(other.bits))
    extra = sorted(set(other.bits) - set(reference.bits))
    turned = sorted(bit for bit in set(reference.bits) & set(other.bits) if reference.bits[bit] != other.bits[bit])
    if missing:
        faults.append("%s lacks %s of the netlist: %s" % (label, count(len(missing), "port"), " ".join(missing[:SHOWN])))
    if extra:
        faults.append("%s has %s that the netlist lacks: %s" % (label, count(len(extra), "port"), " ".join(extra[:SHOWN])))
    for bit in turned[:SHOWN]:
        faults.append("%s gives %s as %s, the netlist as %s" % (label, bit, other.bits[bit], reference.bits[bit]))
    if len(turned) > SHOWN:
        faults.append("%s differs in direction on %d ports in all" % (label, len(turned)))
    for bus, span in sorted(other.ranges.items()):
        if bus in reference.ranges and reference.ranges[bus] != span:
            faults.append("%s declares %s[%d:%d], the netlist [%d:%d]" % ((label, bus) + span + reference.ranges[bus]))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check that the hand-off views of one level agree.")
    parser.add_argument("--design", required=True, help="top module and cell name of the level")
    parser.add_argument("views", nargs="+", help="view files, each of a kind told by its extension: " +
                        " ".join(KINDS))
    args = parser.parse_args()
    design = args.design
    faults = []

    def fail(text):
        faults.append(text)
        print("views: %s: FAIL, %s" % (design, text))

    def load(reader, path, *extra):
        try:
            return reader(path, *extra)
        except (ValueError, IndexError, OSError) as error:
            fail("%s: %s" % (path, error))
            return None

    # Every view must be present and not empty
    kinds = {}
    for path in args.views:
        kind = os.path.splitext(path)[1].lstrip(".")
        kinds.setdefault(kind, []).append(path)
        if kind not in KINDS:
            fail("%s is of no known kind" % path)
        elif not os.path.isfile(path):
            fail("%s is missing" % path)
        elif os.path.getsize(path) == 0:
            fail("%s is empty" % path)
    for kind in ("v", "lef"):
        if len(kinds.get(kind, [])) != 1:
            fail("expected one %s, got %d" % (KINDS[kind], len(kinds.get(kind, []))))
    if not kinds.get("lib"):
        fail("no Liberty view")
    if faults:
        return 1

    # Read the netlist as the reference for the ports
    netlist = load(read_netlist, kinds["v"][0], design)
    if netlist is None or not netlist.bits:
        fail("no ports read from the netlist")
        return 1
    print("views: %s: netlist %s, %d port bits in %d buses" % (design, kinds["v"][0], len(netlist.bits),
                                                              netlist.buses()))

    # Compare the LEF, each Liberty and each SPEF with it
    supplies = {}
    conditions = {}
    for kind, reader in (("lef", read_lef), ("lib", read_liberty), ("spef", read_spef)):
        for path in kinds.get(kind, []):
            ports = load(reader, path, design)
            if ports is None:
                continue
            found = compare(netlist, ports, path)
            print("views: %s: %s %s, %d port bits%s" % (design, ports.view, path, len(ports.bits),
                                                      "" if found else ", agree"))
            for fault in found:
                fail(fault)
            if kind == "lib":
                stem = os.path.splitext(os.path.basename(path))[0]
                if ports.library != stem:
                    fail("%s names its library %s" % (path, ports.library))
                conditions.setdefault(ports.conditions, []).append(path)
            if kind in ("lef", "lib"):
                supplies[path] = ports.supplies

    # Each corner's Liberty must carry its own conditions
    for paths in conditions.values():
        if len(paths) > 1:
            fail("same process, voltage and temperature in %s" % " ".join(paths))

    # Supplies of the LEF, the Liberty and the power intent
    for path in kinds.get("upf", []):
        names = load(read_upf, path, design)
        if names is not None:
            supplies[path] = names
    if len({frozenset(names) for names in supplies.values()}) > 1:
        fail("supplies differ (%s)" % "; ".join("%s: %s" % (path, " ".join(sorted(names)))
                                                 for path, names in sorted(supplies.items())))
    elif supplies:
        print("views: %s: supplies %s in %d views" % (design, " ".join(sorted(next(iter(supplies.values())))),
                                                      len(supplies)))

    # Layout and constraints
    for path in kinds.get("gds", []):
        if load(check_gds, path, design) is not None:
            print("views: %s: GDS %s holds structure %s" % (design, path, design))
    for path in kinds.get("sdc", []):
        patterns = load(check_sdc, path, netlist)
        if patterns is not None:
            print("views: %s: SDC %s names %d port patterns, all in the netlist" % (design, path, patterns))

    if faults:
        print("views: %s: FAIL, %s" % (design, count(len(faults), "fault")))
        return 1
    print("views: %s: pass, %s" % (design, count(len(args.views), "view")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
