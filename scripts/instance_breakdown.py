#!/usr/bin/env python3
"""Placed instances of a layout by kind"""

import argparse
import re
import sys
from collections import Counter, defaultdict


def read_def(path):
    components = []
    nets = []
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS ") or text.startswith("SPECIALNETS "):
                section = "nets" if text.startswith("NETS ") else None
                continue
            if text.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            entry += " " + text
            if not text.endswith(";"):
                continue
            if section == "components":
                fields = entry.split()
                components.append((fields[1], fields[2]))
            else:
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                nets.append(pins)
            entry = ""
    return components, nets


# Kinds by instance name first, then by cell
NAME_KINDS = [
    (r"^FILLER|^DECAP", "fill"),
    (r"^TAP", "taps"),
    (r"^(hold\d+$|eco_hold_buffer_)", "hold buffers"),
    (r"^(clkbuf|clkload|sram_clock_|worker_clock_)", "clock tree"),
    (r"u_clamp\.", "clamps"),
    (r"^(rebuffer|load_slew|max_length|max_cap|split|wire|input|output|port_buffer_|test_slew_buffer_|eco_slew_buffer_)", "repair buffers"),
]
CELL_KINDS = [
    (r"^TAPCELL", "taps"),
    (r"^(FILLER|DECAP)", "fill"),
    (r"^(fakeram|fakeregfile|frg_worker)", "macros and blocks"),
    (r"^ICG", "clock tree"),
    (r"^(SDFH|DFF|SDFL|DHL|DLL)", "registers"),
]


def kind_of(name, cell):
    for pattern, kind in CELL_KINDS[:3]:
        if re.search(pattern, cell):
            return kind
    for pattern, kind in NAME_KINDS:
        if re.search(pattern, name):
            return kind
    for pattern, kind in CELL_KINDS[3:]:
        if re.search(pattern, cell):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    components, nets = read_def(args.def_file)
    if not components:
        print(f"instance breakdown: FAIL, no components in {args.def_file}")
        return 1
    cells = dict(components)
    kinds = {name: kind_of(name, cell) for name, cell in components}

    # Count the inverters that a register's inverted output drives alone
    for pins in nets:
        drivers = [inst for inst, pin in pins if pin == "QN" and kinds.get(inst) == "registers"]
        if not drivers:
            continue
        for inst, pin in pins:
            if kinds.get(inst) == "logic" and cells[inst].startswith("INV") and pin == "A":
                kinds[inst] = "register inverters"

    counts = Counter(kinds.values())
    order = ["registers", "register inverters", "logic", "clamps", "clock tree", "repair buffers",
             "hold buffers", "taps", "macros and blocks", "fill"]
    unknown = set(counts) - set(order)
    if unknown:
        print(f"instance breakdown: FAIL, kinds without a row: {sorted(unknown)}")
        return 1
    placed = sum(count for kind, count in counts.items() if kind != "fill")
    print(f"instance breakdown: {args.def_file}")
    for kind in order:
        print(f"instance breakdown: {kind:20s} {counts.get(kind, 0):8d}")
    print(f"instance breakdown: {'without fill':20s} {placed:8d}")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("kind,instances\n")
            for kind in order:
                handle.write(f"{kind},{counts.get(kind, 0)}\n")
            handle.write(f"without fill,{placed}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
