#!/usr/bin/env python3
"""Pin map of the block's abstract by edge and layer (make pin-map)."""

import re
import sys
from collections import defaultdict


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin_map: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        name, body = match.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        layers = re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body)
        if not direction or not layers:
            sys.exit(f"pin_map: pin {name} has no direction or shape")
        pins.append((name, direction.group(1), use.group(1) if use else "SIGNAL", layers))
    if not pins:
        sys.exit(f"pin_map: no pins in {path}")
    return width, height, pins


def edge(rect, width, height):
    x0, y0, x1, y1 = rect
    touching = [side for side, hit in (("west", x0 <= 0.0), ("east", x1 >= width),
                                      ("south", y0 <= 0.0), ("north", y1 >= height)) if hit]
    return touching[0] if len(touching) == 1 else "inside"


def ranges(names):
    buses = defaultdict(list)
    for name in names:
        bit = re.match(r"(.*)\[(\d+)\]$", name)
        buses[bit.group(1) if bit else name].append(int(bit.group(2)) if bit else None)
    out = []
    for bus in sorted(buses):
        bits = sorted((b for b in buses[bus] if b is not None), reverse=True)
        if not bits:
            out.append(bus)
            continue
        high = low = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == low - 1:
                low = bit
                continue
            out.append(f"{bus}[{high}]" if high == low else f"{bus}[{high}:{low}]")
            if bit is not None:
                high = low = bit
    return out


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_map.py vtu.lef")
    width, height, pins = read_lef(sys.argv[1])
    groups = defaultdict(list)
    for name, direction, use, layers in pins:
        for layer, rects in layers:
            for rect in re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", rects):
                side = "all" if use in ("POWER", "GROUND") else edge([float(v) for v in rect], width, height)
                groups[(side, layer, use.lower() if use in ("POWER", "GROUND") else direction.lower())].append(name)
    if any(side == "inside" for side, _, _ in groups):
        sys.exit("pin_map: a signal pin touches no edge or a corner")

    print(f"outline {width} x {height} um, {len(pins)} pins")
    rows = []
    for (side, layer, kind) in sorted(groups, key=lambda key: (["west", "north", "east", "south", "all"].index(key[0]), key[1], key[2])):
        names = sorted(set(groups[(side, layer, kind)]))
        rows.append((side, layer, kind, str(len(names)), ", ".join(ranges(names))))
    widths = [max(len(row[i]) for row in rows + [("Edge", "Layer", "Kind", "Pins", "Ports")]) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(("Edge", "Layer", "Kind", "Pins", "Ports"), widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
