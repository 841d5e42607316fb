#!/usr/bin/env python3
"""Block abstract with closed lower layers."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: block_abstract.py IN.lef OUT.lef OPEN_LAYER")
        return 1
    source, target, open_layer = sys.argv[1:]
    text = open(source).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obstructions = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    if not size or not obstructions:
        print("block_abstract: FAIL, no SIZE or OBS in " + source)
        return 1
    width, height = size.groups()

    # Leave a band open along the pin edge on each layer that holds signal pins
    band = {}
    for pin_layer, body in re.findall(r"^\s*LAYER\s+(\S+)\s*;\s*\n((?:\s*RECT[^\n]*\n)+)", text.split("OBS")[0], re.M):
        for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
            top = float(rect[3])
            if top < 1.0:
                band[pin_layer] = max(band.get(pin_layer, 0.0), top + 0.1)

    # Close every layer under the open one over the whole block, and keep the open layer's shapes as drawn
    kept = []
    closed = []
    layer = None
    for line in obstructions.group(2).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
            if layer == open_layer:
                kept.append(line)
            else:
                closed.append(layer)
        elif layer == open_layer:
            kept.append(line)
    indent = obstructions.group(1)
    lines = [indent + "OBS"]
    for name in closed:
        lines.append("%s    LAYER %s ;" % (indent, name))
        lines.append("%s      RECT 0 %.3f %s %s ;" % (indent, band.get(name, 0.0), width, height))
    lines.extend(kept)
    lines.append(indent + "END")
    text = text[:obstructions.start()] + "\n".join(lines) + "\n" + text[obstructions.end():]
    open(target, "w").write(text)
    print("block_abstract: closed %s, kept %d lines of %s" % (" ".join(closed), len(kept), open_layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
