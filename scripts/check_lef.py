# The LEF abstract against the routed database (make check-views), run by openroad -python

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("lef")
parser.add_argument("--cell", default="vtu")
args = parser.parse_args()
for path in (args.database, args.lef):
    if not os.path.isfile(path):
        sys.exit(f"check_lef: no file {path}")

db = odb.dbDatabase.create()
if odb.read_db(db, args.database) is None:
    sys.exit(f"cannot read {args.database}")
block = db.getChip().getBlock()
units = block.getDefUnits()

# The abstract is read into the same database, on the block's own technology
library = odb.read_lef(db, args.lef)
if library is None:
    sys.exit(f"cannot read {args.lef}")
master = library.findMaster(args.cell)
if master is None:
    sys.exit(f"{args.lef} has no macro {args.cell}")
if units % library.getDbUnitsPerMicron() != 0:
    sys.exit(f"{args.lef} has {library.getDbUnitsPerMicron()} units a micron against the database's {units}")
scale = units // library.getDbUnitsPerMicron()

failures = []


def fail(text):
    failures.append(text)


def microns(value):
    return f"{value / units:.3f}"


def box_text(layer, xl, yl, xh, yh):
    return f"{layer} ({microns(xl)} {microns(yl)}) ({microns(xh)} {microns(yh)})"


# Header
with open(args.lef) as handle:
    first = handle.readline()
if not (first.startswith("#") and "written by" in first):
    fail("the first line does not name the abstract's generator")

# Outline
die = block.getDieArea()
width = master.getWidth() * scale
height = master.getHeight() * scale
if (width, height) != (die.dx(), die.dy()):
    fail(f"outline {microns(width)} x {microns(height)} um against the die's {microns(die.dx())} x {microns(die.dy())}")
origin_x = die.xMin()
origin_y = die.yMin()

# Pins
database_pins = {}
for bterm in block.getBTerms():
    boxes = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.add((box.getTechLayer().getName(), box.xMin() - origin_x, box.yMin() - origin_y,
                       box.xMax() - origin_x, box.yMax() - origin_y))
    database_pins[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), boxes)

lef_pins = {}
for mterm in master.getMTerms():
    boxes = set()
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            boxes.add((box.getTechLayer().getName(), box.xMin() * scale, box.yMin() * scale,
                       box.xMax() * scale, box.yMax() * scale))
    lef_pins[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), boxes)

if not database_pins or not lef_pins:
    fail(f"{len(database_pins)} pins in the database and {len(lef_pins)} in the abstract")
for name in sorted(set(database_pins) - set(lef_pins)):
    fail(f"{name} is missing from the abstract")
for name in sorted(set(lef_pins) - set(database_pins)):
    fail(f"{name} is in the abstract but not in the database")

shapes = 0
for name in sorted(set(database_pins) & set(lef_pins)):
    io_type, sig_type, boxes = database_pins[name]
    lef_io, lef_sig, lef_boxes = lef_pins[name]
    if io_type != lef_io or sig_type != lef_sig:
        fail(f"{name} is {lef_io} {lef_sig} in the abstract and {io_type} {sig_type} in the database")
    if not boxes:
        fail(f"{name} has no shape in the database")
    for box in sorted(boxes - lef_boxes):
        fail(f"{name}: {box_text(*box)} is missing from the abstract")
    for box in sorted(lef_boxes - boxes):
        fail(f"{name}: {box_text(*box)} is in the abstract only")
    shapes += len(boxes)

# Supply pins and obstructions
# M1 to M7 must be covered over the whole outline, and nothing may cover the
# M9 supply pins.
supply_layers = set()
for name, (io_type, sig_type, boxes) in lef_pins.items():
    if sig_type in ("POWER", "GROUND"):
        supply_layers |= {box[0] for box in boxes}
if supply_layers != {"M9"}:
    fail(f"supply pins on {sorted(supply_layers)}, not on M9 alone")

covered = set()
for box in master.getObstructions():
    layer = box.getTechLayer().getName()
    rect = (box.xMin() * scale, box.yMin() * scale, box.xMax() * scale, box.yMax() * scale)
    if rect[0] <= 0 and rect[1] <= 0 and rect[2] >= die.dx() and rect[3] >= die.dy():
        covered.add(layer)
    if layer == "M9":
        fail(f"obstruction on M9: {box_text(layer, *rect)}")
for layer in ("M1", "M2", "M3", "M4", "M5", "M6", "M7"):
    if layer not in covered:
        fail(f"{layer} is not obstructed over the whole outline")

layers = sorted({box[0] for _, _, boxes in database_pins.values() for box in boxes})
print(f"check_lef: {args.lef}: outline {microns(width)} x {microns(height)} um, {len(lef_pins)} pins "
      f"with {shapes} shapes on {' '.join(layers)}, obstructed whole on {' '.join(sorted(covered))}")
for text in failures[:20]:
    print(f"check_lef: FAIL {text}")
if len(failures) > 20:
    print(f"check_lef: ... and {len(failures) - 20} more")
if failures:
    sys.exit(1)
print("check_lef: pass")
