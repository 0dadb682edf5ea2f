#!/usr/bin/env python3
"""Replace some nets of a SPEF file by another SPEF file's version of them.

The ECO times the block on sign-off's extraction, in which the nets that the
clock ECO changed or removed are replaced by the global routes' estimate of
the changed ones. OpenSTA's read_spef drops what an earlier read annotated,
so the two have to be one file. The estimate's values are converted to the
units of the extraction, whose name map the copied nets do not use.
"""

import argparse
import sys

UNITS = {"FS": 1e-15, "PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def read_names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
                found[fields[0]] = float(fields[1]) * UNITS[fields[2].upper()]
    if len(found) != 2:
        sys.exit(f"spef_nets: no *C_UNIT or *R_UNIT in {path}")
    return found


def blocks(path):
    """The *D_NET blocks of a file, with each net's name without escapes."""
    name_map = {}
    block = None
    with open(path) as handle:
        for line in handle:
            if block is None:
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0][1:].isdigit() and fields[0].startswith("*"):
                    name_map[fields[0]] = fields[1].strip()
                if line.startswith("*D_NET"):
                    key = line.split()[1]
                    block = [name_map.get(key, key).replace("\\", ""), [line]]
                continue
            block[1].append(line)
            if line.startswith("*END"):
                yield block
                block = None


def scaled(lines, cap_factor, res_factor):
    section = None
    out = []
    for line in lines:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET":
                fields[2] = f"{float(fields[2]) * cap_factor:.6g}"
                line = " ".join(fields) + "\n"
        elif fields and section in ("*CAP", "*RES"):
            factor = cap_factor if section == "*CAP" else res_factor
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changed", help="nets to take from the estimate, one a line")
    parser.add_argument("removed", help="nets and cells that no longer exist, one a line")
    parser.add_argument("extraction")
    parser.add_argument("estimate")
    parser.add_argument("target")
    args = parser.parse_args()

    changed = read_names(args.changed)
    target_units = units(args.extraction)
    source_units = units(args.estimate)
    cap_factor = source_units["*C_UNIT"] / target_units["*C_UNIT"]
    res_factor = source_units["*R_UNIT"] / target_units["*R_UNIT"]

    # A session that changed no net leaves the extraction as it was.
    estimated = {name: lines for name, lines in blocks(args.estimate) if name in changed} if changed else {}
    # The estimate leaves out some rerouted nets (96 of 1,570 in run 21's
    # first data session, each with guides). They keep their extracted
    # parasitics, from the wires they had before the session, and are
    # counted below.
    missing = changed - set(estimated)
    dropped = (changed - missing) | read_names(args.removed)

    removed = read_names(args.removed)
    name_map = {}
    in_map = False
    copying = True
    section = None
    kept = 0
    left_out = 0
    seen = set()
    grounded = 0
    with open(args.extraction) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*"):
                section = line.split(maxsplit=1)[0]
            elif section == "*CAP" and copying:
                fields = line.split()
                if len(fields) == 4:
                    owners = [name_map.get(node.split(":")[0], node.split(":")[0].replace("\\", ""))
                              for node in fields[1:3]]
                    if owners[0] in removed or owners[1] in removed:
                        own = fields[2] if owners[0] in removed else fields[1]
                        line = f"{fields[0]} {own} {fields[3]}\n"
                        grounded += 1
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and not line.startswith("*D_NET"):
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1].strip().replace("\\", "")
            if line.startswith("*D_NET"):
                in_map = False
                key = line.split()[1]
                net = name_map.get(key, key.replace("\\", ""))
                copying = net not in dropped
                seen.add(net)
                kept += copying
                left_out += not copying
            if copying:
                target.write(line)
            if line.startswith("*END"):
                copying = True
        for name in sorted(estimated):
            target.write("\n")
            target.writelines(scaled(estimated[name], cap_factor, res_factor))

    if kept == 0:
        sys.exit(f"spef_nets: no *D_NET in {args.extraction}")
    print(f"spef_nets: {kept} nets kept and {left_out} left out of {args.extraction}, "
          f"{grounded} coupling capacitors to removed nets or cells grounded, {len(estimated)} nets added from {args.estimate}, "
          f"{len(missing & seen)} changed nets not in it kept as extracted, "
          f"{len(missing - seen)} in neither file")


if __name__ == "__main__":
    main()
