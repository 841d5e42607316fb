#!/usr/bin/env python3
"""Power split by class of cell"""

import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")
TOLERANCE = 0.005
ACTIVITY_LINE = re.compile(r'set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}')
# Thresholds of the clock gating figures
QUIET = 0.05
LARGE = 64

# Cell rules, the first match wins
STANDARD = r"\w*_ASAP7_75t_\w+$"
CELL_RULES = [
    ("fill and taps", re.compile(r"^(FILLER|DECAP|TAPCELL)" + STANDARD)),
    ("clock gates", re.compile(r"^ICG" + STANDARD)),
    ("registers", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)" + STANDARD)),
    ("buffers", re.compile(r"^(BUF|HB|INV|CKINV)" + STANDARD)),
    ("macros", re.compile(r"^(fakeram|fakeregfile)\w*$")),
    ("combinational", re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|A2O1A1|O2A1O1|MAJ|FA|HA|TIE)" + STANDARD)),
]
CLOCK_NAME = re.compile(r"^(clkbuf_|sram_clock_|clock_)")
BUFFER_NAMES = [
    ("rebuffer", re.compile(r"^rebuffer\d")),
    ("load_slew", re.compile(r"^load_slew\d")),
    ("max_length", re.compile(r"^max_length\d")),
    ("hold", re.compile(r"^(hold\d|eco_hold_buffer_)")),
    ("ports", re.compile(r"^(input\d|output\d|port_buffer_)")),
    ("synthesis", re.compile(r"^_\d+_$")),
    ("other", re.compile(r"")),
]
CLASSES = ["clock network", "registers", "combinational", "buffers", "macros", "fill and taps"]
SUBCLASSES = {
    "clock network": ["buffers and inverters", "clock gates", "other drivers"],
    "buffers": [name for name, _ in BUFFER_NAMES],
}
# Pins that drive a net in the kit's cells
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}


class SplitError(Exception):
    pass


def say(text=""):
    print("power split: " + text if text else "power split:", flush=True)


def open_text(path, what):
    if not os.path.isfile(path):
        raise SplitError(f"{what} {path} does not exist")
    if os.path.getsize(path) == 0:
        raise SplitError(f"{what} {path} is empty")
    return open(path)


def read_table(path):
    say(f"reading {path}")
    with open_text(path, "power table") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise SplitError(f"{path} has no column {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        rows = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SplitError(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
            values = []
            for column in COLUMNS[2:]:
                text = fields[index[column]]
                if not NUMBER.fullmatch(text):
                    raise SplitError(f"{path} line {number}: {column} '{text}' is not a number")
                values.append(float(text))
            internal, switching, leakage, total = values
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
                raise SplitError(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
            name, cell = fields[index["instance"]], fields[index["cell"]]
            if name in rows:
                raise SplitError(f"{path} line {number}: instance {name} is listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise SplitError(f"{path} has no instances")
    return rows


def read_report(path):
    say(f"reading {path}")
    with open_text(path, "report") as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise SplitError(f"{path} is not JSON ({error})")
    total = report.get("figures", {}).get("power_mw")
    if not isinstance(total, (int, float)) or not total > 0:
        raise SplitError(f"{path} has no figures.power_mw above zero")
    if not isinstance(report.get("top"), str):
        raise SplitError(f"{path} names no top")
    # Each hardened block is counted at the power of its own run, which sign-off states in a note
    blocks = {}
    for note in report.get("checks", {}).get("power", {}).get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the (\S+) mW of its own run", note)
        if match:
            blocks[match.group(1)] = float(match.group(2))
    groups = {group: report["figures"].get(f"{group}_power_mw")
              for group in ("clock", "sequential", "combinational", "macro")}
    periods = {match.group(1): value for key, value in report["figures"].items()
               if (match := re.fullmatch(r"period_(\w+)_ns", key)) and isinstance(value, (int, float))}
    if not periods:
        raise SplitError(f"{path} gives no clock period (figures.period_CLOCK_ns)")
    return report["top"], total, blocks, groups, periods


def read_stated(path):
    """Macro power in mW stated by a sign-off configuration and the files it includes."""
    say(f"reading {path}")
    stated = {}
    pending = [path]
    while pending:
        name = pending.pop(0)
        if not os.path.isfile(name):
            raise SplitError(f"sign-off configuration {name} does not exist")
        with open(name, "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise SplitError(f"{name} is not TOML ({error})")
        pending += config.get("include", [])
        for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(milliwatts, (int, float)) or not milliwatts > 0:
                raise SplitError(f"{name}: power.macro_mw.{master} is not a power above zero")
            stated[master] = float(milliwatts)
    return stated


def read_def(path):
    """Cells of the layout, the instances that drive its clock nets, and the pins of every net."""
    say(f"reading {path}")
    cells = {}
    drivers = {}
    connections = {}
    clock_nets = 0
    port_nets = 0
    undriven = []
    section = None
    entry = None

    # Close one net entry
    def close(entry):
        nonlocal clock_nets, port_nets
        if not entry:
            return
        connections[entry["name"]] = entry["pins"]
        if not entry["clock"]:
            return
        clock_nets += 1
        driving = [instance for instance, pin in entry["pins"] if instance != "PIN" and pin in OUTPUT_PINS]
        for instance in driving:
            drivers[instance] = entry["name"]
        if not driving:
            if any(instance == "PIN" for instance, _ in entry["pins"]):
                port_nets += 1
            else:
                undriven.append(entry["name"])

    with open_text(path, "layout") as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END "):
                if section == "nets":
                    close(entry)
                    entry = None
                section = None
                continue
            if section == "components" and text.startswith("- "):
                fields = text.split()
                cells[fields[1].replace("\\", "")] = fields[2]
            elif section == "nets":
                if text.startswith("- "):
                    close(entry)
                    entry = {"name": text.split()[1], "pins": [], "clock": False, "routing": False}
                if entry is None:
                    continue
                if re.match(r"(\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b|NEW\b)", text):
                    entry["routing"] = True
                if re.search(r"\+\s*USE\s+CLOCK\b", text):
                    entry["clock"] = True
                if not entry["routing"]:
                    entry["pins"] += [(instance.replace("\\", ""), pin) for instance, pin
                                      in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])]
                if text.endswith(";"):
                    close(entry)
                    entry = None
    if not cells:
        raise SplitError(f"{path} has no components")
    if clock_nets == 0:
        raise SplitError(f"{path} has no net with USE CLOCK")
    return cells, drivers, clock_nets, port_nets, undriven, connections


def cell_class(cell, blocks):
    if cell in blocks:
        return "macros"
    for name, pattern in CELL_RULES:
        if pattern.match(cell):
            return name
    return None


def check_cells(path, table, blocks):
    unknown = sorted({cell for cell, *_ in table.values() if cell_class(cell, blocks) is None})
    if unknown:
        raise SplitError(f"{path}: no class rule matches the cells {', '.join(unknown)}")


def classify(table, drivers, blocks):
    """Class and subclass of every instance, and where the name rule and the layout disagree."""
    classes = {}
    disagree = {"buffers drive clock nets without a clock name, counted as clock network": [],
                "buffers have a clock name and drive no clock net, counted as buffers": [],
                "clock gates drive no clock net, counted as clock network": [],
                "other cells drive clock nets, counted as clock network if combinational": []}
    for name, (cell, *_) in table.items():
        kind = cell_class(cell, blocks)
        clock = name in drivers
        named = bool(CLOCK_NAME.match(name))
        if kind == "clock gates":
            classes[name] = ("clock network", "clock gates")
            if not clock:
                disagree["clock gates drive no clock net, counted as clock network"].append(name)
        elif kind == "buffers":
            if clock:
                classes[name] = ("clock network", "buffers and inverters")
            else:
                classes[name] = ("buffers", next(label for label, pattern in BUFFER_NAMES if pattern.match(name)))
            if clock and not named:
                disagree["buffers drive clock nets without a clock name, counted as clock network"].append(name)
            if named and not clock:
                disagree["buffers have a clock name and drive no clock net, counted as buffers"].append(name)
        elif kind == "combinational" and clock:
            classes[name] = ("clock network", "other drivers")
            disagree["other cells drive clock nets, counted as clock network if combinational"].append(name)
        else:
            classes[name] = (kind, cell if kind == "macros" else None)
            if clock and kind != "fill and taps":
                disagree["other cells drive clock nets, counted as clock network if combinational"].append(name)
    return classes, disagree


class Split:
    """Cells and mW by class and subclass: count, internal, switching, leakage, stated, total."""

    def __init__(self):
        self.rows = {}

    def add(self, key, values, times=1):
        row = self.rows.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for position, value in enumerate(values):
            row[position] += value * times

    def merge(self, other, times=1, skip=()):
        for key, values in other.rows.items():
            if key not in skip:
                self.add(key, values, times)

    def total(self):
        return sum(values[5] for (kind, sub), values in self.rows.items() if sub is None)


def split_level(table, classes, stated):
    split = Split()
    for name, (cell, internal, switching, leakage, total) in table.items():
        kind, sub = classes[name]
        extra = stated.get(cell, 0.0)
        values = [1, internal * 1e3, switching * 1e3, leakage * 1e3, extra, total * 1e3 + extra]
        split.add((kind, None), values)
        if sub is not None:
            split.add((kind, sub), values)
    return split


def print_split(title, split, reference):
    total = split.total()
    say()
    say(title)
    say(f"{'class':26s} {'cells':>8s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'stated':>9s} "
        f"{'total mW':>9s} {'share':>6s}")
    for kind in CLASSES:
        subs = SUBCLASSES.get(kind) or sorted(sub for other, sub in split.rows if other == kind and sub)
        for key in [(kind, None)] + [(kind, sub) for sub in subs]:
            count, internal, switching, leakage, extra, watts = split.rows.get(key, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            label = key[0] if key[1] is None else "  " + key[1]
            say(f"{label:26s} {count:8d} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {extra:9.3f} "
                f"{watts:9.3f} {100 * watts / reference:5.1f}%")
    sums = [sum(split.rows.get((kind, None), [0] * 6)[position] for kind in CLASSES) for position in range(6)]
    say(f"{'sum':26s} {sums[0]:8d} {sums[1]:9.3f} {sums[2]:9.3f} {sums[3]:9.3f} {sums[4]:9.3f} {sums[5]:9.3f} 100.0%")
    difference = total - reference
    say(f"{'report power_mw':26s} {'':8s} {'':9s} {'':9s} {'':9s} {'':9s} {reference:9.3f}")
    # Round before printing to avoid a negative zero
    say(f"{'difference':26s} {'':8s} {'':9s} {'':9s} {'':9s} {'':9s} {round(difference, 3) + 0.0:9.3f} "
        f"{round(100 * difference / reference, 2) + 0.0:5.2f}%")
    if abs(difference) > TOLERANCE * reference:
        raise SplitError(f"{title}: the split adds up to {total:.3f} mW, the report says {reference:.3f} mW "
                         f"(more than {100 * TOLERANCE:g}% apart)")


def print_others(design, classes):
    """Name stems of the buffers in the row other."""
    stems = {}
    for name, key in classes.items():
        if key == ("buffers", "other"):
            stem = re.sub(r"\d+", "N", name)
            stems[stem] = stems.get(stem, 0) + 1
    if stems:
        say(f"{design}: other buffers are " + ", ".join(f"{count} {stem}" for stem, count in sorted(stems.items())))


def compare_groups(design, split, groups):
    """The report's own groups, by the timer's clock network, beside this split."""
    def mw(*kinds):
        return sum(split.rows.get((kind, None), [0.0] * 6)[5] for kind in kinds)
    here = {"clock": mw("clock network"), "sequential": mw("registers"),
            "combinational": mw("combinational", "buffers", "fill and taps"), "macro": mw("macros")}
    say(f"{design}: report groups " + ", ".join(f"{group} {value:.3f}" if isinstance(value, (int, float))
                                               else f"{group} missing" for group, value in groups.items())
        + " mW; here " + ", ".join(f"{here[group]:.3f}" for group in groups))


def print_disagreements(design, disagree, table, drivers, clock_nets, port_nets, undriven):
    say(f"{design}: {clock_nets} clock nets, {len(drivers)} driven by cells, {port_nets} by ports")
    if undriven:
        say(f"{design}: {len(undriven)} clock nets have no driver in the kit's cells, such as {undriven[0]}")
    for what, names in disagree.items():
        if not names:
            continue
        milliwatts = sum(table[name][4] for name in names) * 1e3
        cells = sorted({table[name][0] for name in names})
        shown = ", ".join(sorted(names)[:4]) + (", ..." if len(names) > 4 else "")
        say(f"{design}: {len(names)} {what} ({milliwatts:.3f} mW, {', '.join(cells)}): {shown}")
    if not any(disagree.values()):
        say(f"{design}: the name rule and the layout agree on every clock cell")


def prepare(design, table, def_path, stated, blocks):
    cells, drivers, clock_nets, port_nets, undriven, connections = read_def(def_path)
    if set(cells) != set(table):
        only_table = sorted(set(table) - set(cells))[:3]
        only_layout = sorted(set(cells) - set(table))[:3]
        raise SplitError(f"{def_path} is not the layout of the power table (only in the table: {only_table}, "
                         f"only in the layout: {only_layout})")
    for master in stated:
        if not any(cell == master for cell, *_ in table.values()):
            raise SplitError(f"{design}: power.macro_mw names {master}, which has no instance")
    moved = sorted(name for name, (cell, *_) in table.items() if cells[name] != cell)
    if moved:
        raise SplitError(f"{def_path} places other cells than the power table names, such as {moved[0]} "
                         f"({cells[moved[0]]}, not {table[moved[0]][0]})")
    classes, disagree = classify(table, drivers, blocks)
    print_disagreements(design, disagree, table, drivers, clock_nets, port_nets, undriven)
    return classes, cells, connections


def read_activity(path):
    """Toggles per second and duty of every pin and port in the sign-off activity file."""
    say(f"reading {path}")
    activity = {}
    with open_text(path, "activity file") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            # The loop that applies the values closes the file
            if text.startswith("foreach "):
                break
            match = ACTIVITY_LINE.fullmatch(text)
            if not match:
                raise SplitError(f"{path} line {number} is not an activity line: {text[:80]}")
            name, rate, duty = match.groups()
            if not NUMBER.fullmatch(rate) or not NUMBER.fullmatch(duty):
                raise SplitError(f"{path} line {number}: '{rate} {duty}' is not a toggle rate and a duty")
            rate, duty = float(rate), float(duty)
            if rate < 0 or not 0 <= duty <= 1:
                raise SplitError(f"{path} line {number}: toggle rate {rate:g} or duty {duty:g} is out of range")
            name = name.replace("\\", "")
            if name in activity:
                raise SplitError(f"{path} line {number}: {name} is listed twice")
            activity[name] = (rate, duty)
    if not activity:
        raise SplitError(f"{path} has no activity lines")
    return activity


def trace_clocks(design, def_path, cells, connections, blocks, roots):
    """Walk each clock port's tree through buffers, inverters and clock gates to the clock pins it reaches."""
    pins = {}
    ports = {}
    for net, members in connections.items():
        for instance, pin in members:
            if instance == "PIN":
                ports[pin] = net
            else:
                pins.setdefault(instance, {})[pin] = net
    sinks = {}
    blocks_reached = {}
    gates = {}
    stops = {}
    for root in roots:
        if root not in ports:
            raise SplitError(f"{def_path} has no port {root}, which the report names as a clock")
        pending = [(ports[root], ())]
        seen = set()
        while pending:
            net, above = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in connections[net]:
                if instance == "PIN" or pin in OUTPUT_PINS:
                    continue
                kind = cell_class(cells[instance], blocks)
                outputs = [pins[instance][name] for name in pins[instance] if name in OUTPUT_PINS]
                if kind == "buffers":
                    pending += [(output, above) for output in outputs]
                elif kind == "clock gates" and pin == "CLK":
                    gates[instance] = (root, above)
                    pending += [(output, above + (instance,)) for output in outputs]
                elif kind == "registers":
                    if instance in sinks:
                        raise SplitError(f"{design}: the clock pin of {instance} is reached twice, from "
                                         f"{sinks[instance][0]} and {root}")
                    sinks[instance] = (root, above)
                elif kind == "macros":
                    blocks_reached.setdefault(instance, []).append((root, above, pin))
                else:
                    key = f"{cells[instance]} pin {pin}"
                    stops[key] = stops.get(key, 0) + 1
    if stops:
        say(f"{design}: the clock trees also reach "
            + ", ".join(f"{count} {key}" for key, count in sorted(stops.items())))
    return sinks, blocks_reached, gates


def rtl_gate(name):
    return re.sub(r"_copy\d+$", "", name)


class Gating:
    """Registers behind clock gates and how often each gate is open, for one level."""

    def __init__(self, design, cells, sinks, blocks_reached, gates, activity, activity_path, blocks, roots):
        self.design = design
        self.registers = sorted(name for name, cell in cells.items() if cell_class(cell, blocks) == "registers")
        if not self.registers:
            raise SplitError(f"{design} has no registers")
        unreached = [name for name in self.registers if name not in sinks]
        if unreached:
            raise SplitError(f"{design}: {len(unreached)} registers take no clock port's tree, "
                             f"such as {unreached[0]}")
        self.blocks = blocks_reached

        stray = sorted(name for name, cell in cells.items() if cell_class(cell, blocks) == "clock gates"
                       and name not in gates)
        if stray:
            raise SplitError(f"{design}: {len(stray)} clock gates take no clock port's tree, such as {stray[0]}")

        # Clock rate of the run at each root
        self.rates = {}
        for root in roots:
            if root not in activity:
                raise SplitError(f"{activity_path} has no line for the clock port {root}")
            self.rates[root] = activity[root][0]

        # Open fraction of each gate from its output's toggles
        self.open = {}
        self.enable = {}
        for gate, (root, _) in gates.items():
            for pin in ("GCLK", "ENA"):
                if f"{gate}.{pin}" not in activity:
                    raise SplitError(f"{activity_path} has no line for the clock gate pin {gate}.{pin}")
            self.open[gate] = activity[f"{gate}.GCLK"][0] / self.rates[root]
            self.enable[gate] = activity[f"{gate}.ENA"][1]

        # Nearest gate and output toggles per cycle of each register
        self.nearest = {}
        self.quiet = []
        for name in self.registers:
            root, above = sinks[name]
            self.nearest[name] = above[-1] if above else None
            output = next((f"{name}.{pin}" for pin in ("QN", "Q") if f"{name}.{pin}" in activity), None)
            if output is None:
                raise SplitError(f"{activity_path} has no line for the output of the register {name}")
            if not above and 2 * activity[output][0] / self.rates[root] < QUIET:
                self.quiet.append(name)

    def groups(self):
        """Gates grouped by RTL gate: copies, registers, open fractions and enable duties."""
        groups = {}
        for gate in self.open:
            group = groups.setdefault(rtl_gate(gate), [0, 0, [], []])
            group[0] += 1
            group[2].append(self.open[gate])
            group[3].append(self.enable[gate])
        for gate in self.nearest.values():
            if gate:
                groups[rtl_gate(gate)][1] += 1
        return groups

    def weighted_open(self):
        gated = [self.open[gate] for gate in self.nearest.values() if gate]
        return sum(gated) / len(gated) if gated else 0.0


def print_gating(title, rows, clocked, groups, rates, periods):
    say()
    say(title)
    say(", ".join(f"{root} at {rate / 2e9:.4f} GHz in the run (sign-off period {periods[root]:g} ns)"
                  for root, rate in rates.items()))
    say(f"{'registers':48s} {'count':>8s} {'share':>7s}")
    for label, count in rows:
        say(f"{label:48s} {count:8d} {100 * count / rows[0][1]:6.1f}%")
    say(f"registers behind a gate are clocked on {100 * clocked:.1f}% of cycles on average")
    large = sorted((name for name, group in groups.items() if group[1] >= LARGE),
                   key=lambda name: (-groups[name][1], name))
    say(f"clock gates with {LARGE} or more registers behind them, copies grouped by RTL gate")
    say(f"{'RTL gate':56s} {'copies':>6s} {'regs':>6s} {'open':>13s} {'ENA high':>8s}")
    for name in large:
        copies, count, opened, enabled = groups[name]
        low, high = 100 * min(opened), 100 * max(opened)
        span = f"{low:.1f}%" if high - low < 0.05 else f"{low:.1f}-{high:.1f}%"
        say(f"{name:56s} {copies:6d} {count:6d} {span:>13s} {100 * sum(enabled) / len(enabled):7.1f}%")
    if not large:
        say("none")
    small = [group for name, group in groups.items() if name not in large and group[1]]
    if small:
        count = sum(group[1] for group in small)
        opened = sum(group[1] * sum(group[2]) / len(group[2]) for group in small) / count
        say(f"{len(small)} smaller RTL gates hold {count} registers, open on {100 * opened:.1f}% of cycles "
            f"weighted by registers")


def print_level(gating, periods):
    registers = len(gating.registers)
    gated = sum(1 for gate in gating.nearest.values() if gate)
    rows = [("all", registers), ("behind a clock gate", gated), ("on a free-running clock", registers - gated),
            (f"  free-running, below {100 * QUIET:g}% toggles a cycle", len(gating.quiet))]
    print_gating(f"{gating.design}, clock gating at the sign-off workload", rows, gating.weighted_open(),
                 gating.groups(), gating.rates, periods)


def print_both(top, worker, copies, periods):
    """Both levels, each worker copy at its own run's activity behind the top's gate of its clock pin."""
    chip = [top.open[gate] for gate in top.nearest.values() if gate]
    registers = len(top.registers)
    own_gated = len(chip)
    free = registers - own_gated
    quiet = len(top.quiet)
    groups = top.groups()
    inner = worker.groups()
    for copy in copies:
        if len({above for _, above, _ in top.blocks.get(copy, [])}) != 1:
            raise SplitError(f"{top.design}: the clock pins of {copy} are not reached through one path of clock gates")
        _, above, _ = top.blocks[copy][0]
        outer = top.open[above[-1]] if above else 1.0
        registers += len(worker.registers)
        for gate in worker.nearest.values():
            if gate:
                chip.append(worker.open[gate] * outer)
            elif above:
                chip.append(outer)
        own_gated += sum(1 for gate in worker.nearest.values() if gate)
        free += len(worker.registers) - sum(1 for gate in worker.nearest.values() if gate)
        quiet += len(worker.quiet)

        # Count the worker's ungated registers behind the top's gate of its clock
        if above:
            groups[rtl_gate(above[-1])][1] += sum(1 for gate in worker.nearest.values() if not gate)
        for name, (number, count, opened, enabled) in inner.items():
            group = groups.setdefault(f"{copy}.{name}", [0, 0, [], []])
            group[0] += number
            group[1] += count
            group[2] += opened
            group[3] += enabled

    # Name the worker gates once for all copies
    merged = {}
    for name, group in groups.items():
        key = re.sub(r"^(" + "|".join(map(re.escape, copies)) + r")\.", "<worker>.", name)
        target = merged.setdefault(key, [0, 0, [], []])
        target[0] += group[0]
        target[1] += group[1]
        target[2] += group[2]
        target[3] += group[3]
    rows = [("all", registers), ("behind a clock gate from the clock port", len(chip)),
            ("behind a clock gate of their own level", own_gated),
            ("on a free-running clock within their own level", free),
            (f"  free-running, below {100 * QUIET:g}% toggles a cycle", quiet)]
    print_gating(f"{top.design} over both levels, each of {len(copies)} {worker.design} at its own run",
                 rows, sum(chip) / len(chip) if chip else 0.0, merged, top.rates, periods)
    say(f"<worker> stands for each of {', '.join(sorted(copies))}")


def main():
    parser = argparse.ArgumentParser()
    for level in ("top", "worker"):
        parser.add_argument(f"--{level}-table", required=True)
        parser.add_argument(f"--{level}-report", required=True)
        parser.add_argument(f"--{level}-def", required=True)
        parser.add_argument(f"--{level}-config", required=True)
        parser.add_argument(f"--{level}-activity", required=True)
    args = parser.parse_args()

    try:
        # Read both levels
        top_table = read_table(args.top_table)
        worker_table = read_table(args.worker_table)
        top_activity = read_activity(args.top_activity)
        worker_activity = read_activity(args.worker_activity)
        top, top_total, blocks, top_groups, top_periods = read_report(args.top_report)
        worker, worker_total, _, worker_groups, worker_periods = read_report(args.worker_report)
        top_stated = read_stated(args.top_config)
        worker_stated = read_stated(args.worker_config)

        # Match the worker to the top's block rows
        copies = [name for name, (cell, *_) in top_table.items() if cell == worker]
        if not copies:
            raise SplitError(f"{args.top_table} has no instance of {worker}")
        if worker not in blocks:
            raise SplitError(f"{args.top_report} does not say at what power {worker} counts")
        if f"{blocks[worker]:.4g}" != f"{worker_total:.4g}":
            raise SplitError(f"{args.top_report} counts {worker} at {blocks[worker]:.4g} mW, "
                             f"{args.worker_report} says {worker_total:.4g} mW")
        if set(blocks) != {worker}:
            others = sorted(set(blocks) - {worker})
            raise SplitError(f"{args.top_report} counts other blocks at their own run: {', '.join(others)}")
        check_cells(args.top_table, top_table, blocks)
        check_cells(args.worker_table, worker_table, {})
        say(f"{top} counts {len(copies)} copies of {worker} ({', '.join(sorted(copies))}) at the "
            f"{worker_total:.3f} mW of the worker's own run, and their own rows hold "
            f"{sum(top_table[name][4] for name in copies) * 1e3:.3f} mW")

        # Classify the cells of each level
        top_classes, top_cells, top_connections = prepare(top, top_table, args.top_def, top_stated, blocks)
        worker_classes, worker_cells, worker_connections = prepare(worker, worker_table, args.worker_def,
                                                                   worker_stated, {})

        # Split each level
        top_split = split_level(top_table, top_classes, top_stated | {worker: worker_total})
        worker_split = split_level(worker_table, worker_classes, worker_stated)
        print_split(f"{top}, the worker as one macro row each", top_split, top_total)
        print_others(top, top_classes)
        compare_groups(top, top_split, top_groups)
        print_split(f"{worker}", worker_split, worker_total)
        print_others(worker, worker_classes)
        compare_groups(worker, worker_split, worker_groups)

        # Put the worker's own split in place of each worker row, which keeps only what the top's table gives it
        both = Split()
        both.merge(top_split, skip={("macros", worker)})
        counted = len(copies) * worker_total
        rows = top_split.rows[("macros", worker)]
        both.add(("macros", None), [0, 0.0, 0.0, 0.0, -counted, -counted])
        both.add(("macros", f"{worker} rows"), rows[:4] + [rows[4] - counted, rows[5] - counted])
        both.merge(worker_split, len(copies))
        print_split(f"{top} over both levels, each {worker} row replaced by {len(copies)} x the {worker} split",
                    both, top_total)

        # Trace the clock trees of each level
        top_gating = Gating(top, top_cells, *trace_clocks(top, args.top_def, top_cells, top_connections, blocks,
                                                          top_periods),
                            top_activity, args.top_activity, blocks, top_periods)
        worker_gating = Gating(worker, worker_cells, *trace_clocks(worker, args.worker_def, worker_cells,
                                                                   worker_connections, {}, worker_periods),
                               worker_activity, args.worker_activity, {}, worker_periods)
        print_level(top_gating, top_periods)
        print_level(worker_gating, worker_periods)
        print_both(top_gating, worker_gating, copies, top_periods)
        say()
        say("registers keep the internal power of their clock pins, which the tables do not separate")
        say(f"over both levels, each {worker} stands at its own run's workload, as in the top's report")
    except SplitError as error:
        say(f"FAIL, {error}")
        return 1
    except OSError as error:
        say(f"FAIL, {error}")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
