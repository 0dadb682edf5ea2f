#!/usr/bin/env python3
"""Patches and shorts of a routed block's signal wiring, for the ECO's route.

patches DEF OUT
    Writes the patch rectangles of the DEF's regular wiring (the router's
    'NEW M3 ( x y ) RECT ( dx1 dy1 dx2 dy2 )'), one line each:
    net, layer, x1, y1, x2, y2 in database units. OpenROAD's wire path
    iterator, which flow/eco_route.tcl reads segments and vias with, leaves
    them out.

shorts SHAPES PATCHES NETS REPORT
    SHAPES holds one line a shape, written by flow/eco_route.tcl:
      net, 'S', layer, x1, y1, x2, y2      a wire segment as drawn
      net, 'V', via, x, y                   a via at its origin
      'D', via, layer, x1, y1, x2, y2       a box of a via, about its origin
    PATCHES is the output of 'patches' for the same block. NETS names the
    nets that the ECO routed, one a line. Every shape of those nets is
    compared with every shape of every other net on the same layer; two
    that overlap or touch are a short. The pairs go to REPORT, and the exit
    status is 1 if there is any, and 2 if the check could not run. Pins
    and spacing are not checked here.
"""

import collections
import sys


def fail(message):
    """Exit status 2: the check could not run (1 means shorts were found)."""
    print(f"wire_shapes: {message}", file=sys.stderr)
    sys.exit(2)

GRID = 2000  # database units a bin side (2 um at 1000 units a micron)


def unescape(name):
    return name.replace("\\", "")


def patches(def_path, out_path):
    count = 0
    with open(def_path) as handle, open(out_path, "w") as out:
        in_nets = False
        net = None
        for line in handle:
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "-":
                net = fields[1]
                continue
            if "RECT" not in fields:
                continue
            # [+ ROUTED | NEW] LAYER ( x y ) RECT ( dx1 dy1 dx2 dy2 )
            at = fields.index("RECT")
            head = fields[:at]
            if head[0] == "+":
                head = head[2:]
            elif head[0] == "NEW":
                head = head[1:]
            else:
                fail(f"unparsed patch line: {line.strip()}")
            # Between the layer and the point: TAPER, or TAPERRULE, STYLE
            # or MASK with a value.
            layer, rest = head[0], head[1:]
            while rest and rest[0] != "(":
                rest = rest[1:] if rest[0] == "TAPER" else rest[2:] \
                    if rest[0] in ("TAPERRULE", "STYLE", "MASK") else None
                if rest is None:
                    fail(f"unparsed patch line: {line.strip()}")
            if len(rest) < 4 or rest[0] != "(" or fields[at + 1] != "(" or fields[at + 6] != ")":
                fail(f"unparsed patch line: {line.strip()}")
            x, y = int(rest[1]), int(rest[2])
            dx1, dy1, dx2, dy2 = (int(v) for v in fields[at + 2:at + 6])
            out.write(f"{net}\t{layer}\t{x + dx1}\t{y + dy1}\t{x + dx2}\t{y + dy2}\n")
            count += 1
    if not in_nets:
        fail(f"no NETS section in {def_path}")
    print(f"wire_shapes: {count} patches")


def read_shapes(shapes_path, patches_path):
    """Each net's rectangles by layer, vias expanded from their boxes."""
    vias = collections.defaultdict(list)
    placed = []
    rects = []
    with open(shapes_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "D" and len(fields) == 7:
                vias[fields[1]].append((fields[2], *map(int, fields[3:7])))
            elif len(fields) == 7 and fields[1] == "S":
                rects.append((unescape(fields[0]), fields[2], *map(int, fields[3:7])))
            elif len(fields) == 5 and fields[1] == "V":
                placed.append((unescape(fields[0]), fields[2], int(fields[3]), int(fields[4])))
            else:
                fail(f"unparsed shape line: {line.strip()}")
    for net, via, x, y in placed:
        if via not in vias:
            fail(f"via {via} has no boxes in {shapes_path}")
        for layer, x1, y1, x2, y2 in vias[via]:
            rects.append((net, layer, x + x1, y + y1, x + x2, y + y2))
    with open(patches_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed patch line: {line.strip()}")
            rects.append((unescape(fields[0]), fields[1], *map(int, fields[2:6])))
    return rects


def bins(x1, y1, x2, y2):
    for bx in range(x1 // GRID, x2 // GRID + 1):
        for by in range(y1 // GRID, y2 // GRID + 1):
            yield bx, by


def shorts(shapes_path, patches_path, nets_path, report_path):
    with open(nets_path) as handle:
        routed = {unescape(line.strip()) for line in handle if line.strip()}
    rects = read_shapes(shapes_path, patches_path)
    present = {rect[0] for rect in rects}
    missing = routed - present
    if missing:
        fail(f"{len(missing)} routed nets have no shape, e.g. {sorted(missing)[0]}")
    index = collections.defaultdict(list)
    for rect in rects:
        if rect[0] in routed:
            for cell in bins(*rect[2:]):
                index[(rect[1], cell)].append(rect)
    found = set()
    for rect in rects:
        net, layer, x1, y1, x2, y2 = rect
        for cell in bins(x1, y1, x2, y2):
            for other in index.get((layer, cell), ()):
                if other[0] == net:
                    continue
                if x1 <= other[4] and other[2] <= x2 and y1 <= other[5] and other[3] <= y2:
                    pair = tuple(sorted((rect, other)))
                    found.add(pair)
    nets = {(a[0], b[0]) for a, b in found}
    with open(report_path, "w") as out:
        for a, b in sorted(found):
            out.write("\t".join(map(str, a + b)) + "\n")
    print(f"wire_shapes: {len(rects)} shapes, {len(routed)} routed nets; "
          f"{len(found)} overlapping shape pairs between {len(nets)} net pairs")
    return 1 if found else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "patches":
        patches(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 6 and sys.argv[1] == "shorts":
        return shorts(*sys.argv[2:])
    print(__doc__, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
