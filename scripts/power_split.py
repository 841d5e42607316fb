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
    return report["top"], total, blocks, groups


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
    """Cells of the layout, and the instances that drive its clock nets."""
    say(f"reading {path}")
    cells = {}
    drivers = {}
    clock_nets = 0
    port_nets = 0
    undriven = []
    section = None
    entry = None

    # Close one net entry
    def close(entry):
        nonlocal clock_nets, port_nets
        if not entry or not entry["clock"]:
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
    return cells, drivers, clock_nets, port_nets, undriven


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
    cells, drivers, clock_nets, port_nets, undriven = read_def(def_path)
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
    return classes


def main():
    parser = argparse.ArgumentParser()
    for level in ("top", "worker"):
        parser.add_argument(f"--{level}-table", required=True)
        parser.add_argument(f"--{level}-report", required=True)
        parser.add_argument(f"--{level}-def", required=True)
        parser.add_argument(f"--{level}-config", required=True)
    args = parser.parse_args()

    try:
        # Read both levels
        top_table = read_table(args.top_table)
        worker_table = read_table(args.worker_table)
        top, top_total, blocks, top_groups = read_report(args.top_report)
        worker, worker_total, _, worker_groups = read_report(args.worker_report)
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
        top_classes = prepare(top, top_table, args.top_def, top_stated, blocks)
        worker_classes = prepare(worker, worker_table, args.worker_def, worker_stated, {})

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
