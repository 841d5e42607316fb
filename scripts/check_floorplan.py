#!/usr/bin/env python3
"""Worker floorplan and scan check."""

import argparse
import os
import re
import sys

# Targets of the specification and the plan
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
TOP_LAYER = "M6"
SCAN_CHAINS = 4
FREE_TRACK_PERIOD = 3
MACRO_MASTER = "fakeregfile_128x64"
MACRO_COUNT = 4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PIN_GROUPS = [
    ("receive", r"rx_"),
    ("control", r"(clk|rst_n|idle|scan_)"),
    ("transmit", r"tx_"),
]

failures = []
checks = []


def check(condition, message):
    checks.append(message)
    print(("  pass  " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    """Reads the 'set NAME VALUE' lines of a Tcl settings file."""
    values = {"::env(FLOW_HOME)": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        value = re.sub(r"\$(::env\(\w+\)|\w+)", lambda m: values.get(m.group(1), m.group(0)), value)
        values[name] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(v) for v in match.groups()]
        rows.append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 0)))
    design["rows"] = rows

    tracks = []
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.append((axis, int(start), int(count), int(step), layer))
    design["tracks"] = tracks

    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        location = (int(placed.group(2)), int(placed.group(3)), placed.group(4)) if placed else None
        components[unescape(words[1])] = (words[2], location)
    design["components"] = components

    pins = {}
    for statement in section(text, "PINS"):
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            ox, oy = (int(placed.group(2)), int(placed.group(3))) if placed else (0, 0)
            shapes.append((layer, ox + int(x1), oy + int(y1), ox + int(x2), oy + int(y2)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes, "placed": placed is not None}
    design["pins"] = pins

    nets = {}
    for statement in section(text, "NETS"):
        name = unescape(statement.split()[1])
        connections = [(unescape(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
        points = [(layer, int(y)) for layer, y in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?\(\s*-?\d+\s+(-?\d+)\s*\)", statement)]
        nets[name] = {"connections": connections, "layers": layers, "points": points}
    design["nets"] = nets

    special = []
    for statement in section(text, "SPECIALNETS"):
        name = unescape(statement.split()[1])
        for layer, width, body in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s*\+\s*SHAPE\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", statement):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", body)
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            special.append((name, layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    design["special"] = special
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    for path in (args.def_file, args.settings):
        if not os.path.isfile(path):
            print("check_floorplan: FAIL, missing " + path)
            return 1

    print("check_floorplan: settings " + args.settings)
    settings = read_settings(args.settings)
    required = ["target_utilization", "aspect_ratio", "pin_edge", "pin_layer", "macro_halo", "min_routing_layer",
                "max_routing_layer", "top_track_layer", "top_track_pitch", "top_track_offset", "top_track_period",
                "top_track_free", "scan_chains", "vt_tags", "kit_dir", "macro_lef", "row_height"]
    missing = [name for name in required if name not in settings]
    check(not missing, "settings name every value the check reads" + (" (missing %s)" % " ".join(missing) if missing else ""))
    if missing:
        return 1
    check(abs(float(settings["target_utilization"]) - UTILIZATION) < 1e-6, "the flow aims at %.0f%% utilization" % (UTILIZATION * 100))
    check(abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) < 1e-6, "the flow aims at a 2:1 outline")
    check(settings["max_routing_layer"] == TOP_LAYER, "the flow routes signals up to %s" % TOP_LAYER)
    check(settings["top_track_layer"] == TOP_LAYER and int(settings["top_track_period"]) == FREE_TRACK_PERIOD,
          "the flow leaves one %s track in %d to the top" % (TOP_LAYER, FREE_TRACK_PERIOD))
    check(int(settings["scan_chains"]) == SCAN_CHAINS, "the flow stitches %d chains" % SCAN_CHAINS)

    print("check_floorplan: layout " + args.def_file)
    lef_files = [os.path.join(settings["kit_dir"], "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in settings["vt_tags"].split()]
    lef_files.append(settings["macro_lef"])
    for path in lef_files:
        if not os.path.isfile(path):
            print("check_floorplan: FAIL, missing " + path)
            return 1
    sizes = read_lef_sizes(lef_files)
    try:
        design = read_def(args.def_file)
    except (AttributeError, ValueError, IndexError) as error:
        print("check_floorplan: FAIL, the layout cannot be read (%s)" % error)
        return 1
    dbu = design["dbu"]
    die = design["die"]

    # Outline
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    check(abs(width / height - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
          "die %.3f x %.3f um is a 2:1 rectangle" % (width, height))
    check(width > height, "the long edges run east to west")

    # Utilization over the core
    if not design["rows"]:
        check(False, "the layout has rows")
        return 1
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + round(float(settings["row_height"]) * dbu))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    unknown = sorted({master for master, _ in design["components"].values() if master not in sizes})
    check(not unknown, "every cell has a size in the LEF" + (" (%s)" % " ".join(unknown[:5]) if unknown else ""))
    used = sum(sizes[m][0] * sizes[m][1] for m, _ in design["components"].values() if m in sizes and not m.startswith(("FILLER", "DECAP")))
    utilization = used / core_area
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization %.1f%% is within %.0f points of %.0f%%" % (utilization * 100, UTILIZATION_TOLERANCE * 100, UTILIZATION * 100))
    unplaced = [name for name, (_, location) in design["components"].items() if location is None]
    check(not unplaced, "every instance is placed" + (" (%d are not)" % len(unplaced) if unplaced else ""))

    # Macros, their orientation and their keep-outs
    macros = sorted(((name, location) for name, (master, location) in design["components"].items() if master == MACRO_MASTER and location),
                    key=lambda item: item[1][0])
    check(len(macros) == MACRO_COUNT, "%d staging memories are placed (found %d)" % (MACRO_COUNT, len(macros)))
    macro_width, macro_height = [round(v * dbu) for v in sizes.get(MACRO_MASTER, (0, 0))]
    halo = round(float(settings["macro_halo"]) * dbu)
    boxes = []
    for index, (name, (x, y, orient)) in enumerate(macros):
        box = (x, y, x + macro_width, y + macro_height)
        boxes.append(box)
        check(orient in ("N", "FN"), "%s stands upright (%s)" % (name, orient))
        # The flow lowers a memory by up to eight rows to put its M4 pins on M4 tracks
        check(0 <= core[3] - box[3] <= round(float(settings["row_height"]) * dbu) * 9,
              "%s stands at the north edge of the core" % name)
    for name, (x, y, orient), box in zip([m[0] for m in macros], [m[1] for m in macros], boxes):
        # The pin edge must look into a channel of logic, not at the die edge or a memory's back
        pins_east = orient == "FN"
        pin_x = box[2] if pins_east else box[0]
        limits = [core[2] if pins_east else core[0]]
        limits += [other[0] if pins_east else other[2] for other in boxes if other is not box and
                   ((other[0] >= box[2]) if pins_east else (other[2] <= box[0]))]
        channel = min(abs(limit - pin_x) for limit in limits)
        check(channel >= 10 * dbu, "%s faces its pins into %.1f um of logic" % (name, channel / dbu))
    for index in range(0, len(macros) - 1, 2):
        west = macros[index][1][2]
        east = macros[index + 1][1][2]
        check(west == "FN" and east == "N", "lanes %d and %d face each other across one channel" % (index, index + 1))
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            check(not overlaps(boxes[first], boxes[second]), "memories %d and %d do not overlap" % (first, second))
    intruders = []
    for name, (master, location) in design["components"].items():
        if master == MACRO_MASTER or location is None or master not in sizes:
            continue
        cell = (location[0], location[1], location[0] + round(sizes[master][0] * dbu), location[1] + round(sizes[master][1] * dbu))
        for box in boxes:
            keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if overlaps(cell, keep_out):
                intruders.append(name)
    check(not intruders, "no cell lies in a memory's %.2f um keep-out" % (halo / dbu) + (" (%d do, such as %s)" % (len(intruders), intruders[0]) if intruders else ""))

    # Pins on one long edge, on the pin layer, grouped by bus
    edge = settings["pin_edge"]
    edge_value = {"bottom": die[1], "top": die[3], "left": die[0], "right": die[2]}[edge]
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = []
    wrong_layer = []
    position = {}
    for name, pin in signal_pins.items():
        if not pin["shapes"] or not pin["placed"]:
            off_edge.append(name)
            continue
        layer, x1, y1, x2, y2 = pin["shapes"][0]
        touches = {"bottom": y1 == edge_value, "top": y2 == edge_value, "left": x1 == edge_value, "right": x2 == edge_value}[edge]
        if not touches:
            off_edge.append(name)
        if layer != settings["pin_layer"]:
            wrong_layer.append(name)
        position[name] = (x1 + x2) / 2 if edge in ("bottom", "top") else (y1 + y2) / 2
    check(len(signal_pins) > 0 and not off_edge, "all %d signal pins lie on the %s edge" % (len(signal_pins), edge) + (" (%d do not, such as %s)" % (len(off_edge), off_edge[0]) if off_edge else ""))
    check(not wrong_layer, "signal pins are on %s" % settings["pin_layer"] + (" (%d are not)" % len(wrong_layer) if wrong_layer else ""))
    spans = []
    for group, pattern in PIN_GROUPS:
        members = [position[name] for name in position if re.match(pattern, name)]
        if members:
            spans.append((group, min(members), max(members)))
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    check(len(spans) == len(PIN_GROUPS) and ordered, "buses are grouped west to east: " + ", ".join(g for g, _, _ in spans))
    for bus in ("rx_data", "tx_data"):
        bits = sorted((int(re.search(r"\[(\d+)\]", n).group(1)), position[n]) for n in position if n.startswith(bus + "["))
        check(len(bits) > 1 and all(bits[i][1] < bits[i + 1][1] for i in range(len(bits) - 1)), "%s bits run in order" % bus)

    # Supply pins on the top supply layer
    for supply in ("VDD", "VSS"):
        shapes = design["pins"].get(supply, {}).get("shapes", [])
        check(shapes and all(s[0] == TOP_LAYER for s in shapes), "%s pins are on %s" % (supply, TOP_LAYER))

    # Routing layers and the tracks left to the top
    top_index = LAYERS.index(TOP_LAYER)
    high = sorted({layer for net in design["nets"].values() for layer in net["layers"] if layer in LAYERS and LAYERS.index(layer) > top_index})
    high += sorted({s[1] for s in design["special"] if s[1] in LAYERS and LAYERS.index(s[1]) > top_index})
    check(not high, "no wire lies above %s" % TOP_LAYER + (" (%s)" % " ".join(high) if high else ""))
    pitch = round(float(settings["top_track_pitch"]) * dbu)
    offset = round(float(settings["top_track_offset"]) * dbu)
    free = int(settings["top_track_free"])
    reserved = [offset + pitch * (FREE_TRACK_PERIOD * j + free) for j in range(die[3] // (pitch * FREE_TRACK_PERIOD) + 1)]
    reserved = [y for y in reserved if die[1] <= y <= die[3]]
    own = set()
    for axis, start, count, step, layer in design["tracks"]:
        if layer == TOP_LAYER and axis == "Y":
            own.update(start + step * i for i in range(count))
    taken = sorted(set(reserved) & own)
    check(own and not taken, "no %s routing track lies on the %d tracks left to the top" % (TOP_LAYER, len(reserved)) + (" (%d do, first at y %.3f)" % (len(taken), taken[0] / dbu) if taken else ""))
    check(own and len(own) >= (FREE_TRACK_PERIOD - 1) * (len(reserved) - 1), "the worker keeps two %s tracks in three" % TOP_LAYER)
    reserved_set = set(reserved)
    on_reserved = sorted({name for name, net in design["nets"].items() for layer, y in net["points"] if layer == TOP_LAYER and y in reserved_set})
    check(not on_reserved, "no routed %s wire lies on a track left to the top" % TOP_LAYER + (" (%d nets do, such as %s)" % (len(on_reserved), on_reserved[0]) if on_reserved else ""))
    blocked = set()
    off_track = []
    centres = set()
    for name, layer, wire_width, x1, y1, x2, y2 in design["special"]:
        if layer != TOP_LAYER:
            continue
        if y1 != y2 or y1 not in reserved_set:
            off_track.append("%s at y %.3f" % (name, y1 / dbu))
        centres.add(y1)
        for y in reserved:
            # A wire on the track, at least its width, needs 0.072 um from a strap wider than 0.033 um
            if abs(y - y1) < wire_width / 2 + 16 + 72:
                blocked.add(y)
    check(not off_track, "every %s strap lies on a track left to the top" % TOP_LAYER + (" (%s)" % off_track[0] if off_track else ""))
    share = 1 - len(blocked) / max(len(reserved), 1)
    check(len(blocked) <= len(centres) and share >= 0.9,
          "%s straps take %d of the %d tracks left to the top, one a strap (%.0f%% free)" % (TOP_LAYER, len(blocked), len(reserved), share * 100))

    # Scan chains
    flops = {name for name, (master, _) in design["components"].items() if master.startswith("SDF")}
    sinks_of = {}
    net_of = {}
    for net_name, net in design["nets"].items():
        sinks_of[net_name] = net["connections"]
        for component, pin in net["connections"]:
            net_of[(component, pin)] = net_name
    buffers = {name for name, (master, _) in design["components"].items() if master.startswith(("BUF", "HB", "INV"))}

    def next_stage(net, chain):
        """Finds the scan input or scan output that a net reaches through buffers and inverters."""
        frontier = [net]
        visited = set()
        for _ in range(16):
            onward = []
            for current in frontier:
                if current is None or current in visited:
                    continue
                visited.add(current)
                sinks = sinks_of.get(current, [])
                if ("PIN", "scan_out[%d]" % chain) in sinks:
                    return "end", None
                for component, pin in sinks:
                    if pin == "SI" and component in flops:
                        return "flop", component
                    if pin == "A" and component in buffers:
                        onward.append(net_of.get((component, "Y")))
            frontier = onward
        return "open", None

    seen = set()
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        count = 0
        ended = False
        while True:
            kind, flop = next_stage(net, chain)
            if kind == "end" and count > 0:
                ended = True
                break
            if kind != "flop" or flop in seen:
                break
            seen.add(flop)
            count += 1
            net = net_of.get((flop, "QN"))
        lengths.append(count)
        check(ended and count > 0, "chain %d runs from scan_in[%d] through %d flops to scan_out[%d]" % (chain, chain, count, chain))
    stitched = sum(lengths)
    check(flops and stitched == len(flops), "every scan flop is on a chain (%d of %d)" % (stitched, len(flops)))
    check(lengths and min(lengths) > 0 and max(lengths) <= 1.05 * min(lengths) + 1, "chains are balanced (%s)" % " ".join(map(str, lengths)))

    print("check_floorplan: %d passed, %d failed" % (len(checks) - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
