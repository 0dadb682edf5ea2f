#!/usr/bin/env python3
"""Route-guide density per 10 um tile on M2 to M4: the area of every net's guide rectangles
on those layers inside the tile, over the tile's area (one guide covering the tile on each
of the three layers reads 3.0). Prints the whole-core figures, then one row per tile row,
north first. Usage: guide_density.py build/vtu/route.guide [dbu_per_um, 1000 for ASAP7]"""
import sys, collections
path = sys.argv[1]
dbu = int(sys.argv[2]) if len(sys.argv) > 2 else 1000
tile = 10 * dbu
layers = {"M2", "M3", "M4"}
cov = collections.defaultdict(float)
per_layer = collections.defaultdict(float)
with open(path) as f:
    for line in f:
        parts = line.split()
        if len(parts) != 5 or parts[4] not in layers:
            continue
        x1, y1, x2, y2 = map(int, parts[:4])
        per_layer[parts[4]] += (x2 - x1) * (y2 - y1)
        for tx in range(x1 // tile, (x2 - 1) // tile + 1):
            for ty in range(y1 // tile, (y2 - 1) // tile + 1):
                ox = min(x2, (tx + 1) * tile) - max(x1, tx * tile)
                oy = min(y2, (ty + 1) * tile) - max(y1, ty * tile)
                if ox > 0 and oy > 0:
                    cov[(tx, ty)] += ox * oy / (tile * tile)
if not cov:
    sys.exit(f"{path}: no guide on M2 to M4")
vals = sorted(cov.values())
n = len(vals)
print(f"tiles {n}, coverage mean {sum(vals)/n:.2f}, p90 {vals[int(0.9*n)]:.2f}, p99 {vals[int(0.99*n)]:.2f}, max {vals[-1]:.2f}")
for l in sorted(per_layer):
    print(f"{l} guide area {per_layer[l]/dbu/dbu:.0f} um2")
xs = max(k[0] for k in cov) + 1
ys = max(k[1] for k in cov) + 1
for ty in reversed(range(ys)):
    print(f"{ty:2d} " + " ".join(f"{cov.get((tx, ty), 0):4.1f}" for tx in range(xs)))
