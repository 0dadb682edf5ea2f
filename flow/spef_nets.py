#!/usr/bin/env python3
"""Copy a SPEF file with the named nets dropped or with only those nets kept.

The ECO reads sign-off's extraction without the nets that the clock ECO
changed, and the global routes' estimate of those nets alone.
"""

import argparse
import sys


def net_names(path):
    with open(path) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    if not names:
        sys.exit(f"spef_nets: no net names in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["drop", "keep"])
    parser.add_argument("nets", help="file with one net name a line")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    wanted = net_names(args.nets)
    name_map = {}
    in_map = False
    copying = True
    found = set()
    nets_seen = 0
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(maxsplit=1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = fields[1].strip().replace("\\", "")
                else:
                    in_map = False

            if line.startswith("*D_NET"):
                in_map = False
                nets_seen += 1
                key = line.split()[1]
                name = name_map.get(key, key.replace("\\", ""))
                listed = name in wanted
                if listed:
                    found.add(name)
                copying = listed if args.mode == "keep" else not listed
            if copying:
                target.write(line)
            if line.startswith("*END"):
                copying = True

    if nets_seen == 0:
        sys.exit(f"spef_nets: no *D_NET in {args.source}")
    missing = wanted - found
    if args.mode == "keep" and missing:
        sys.exit(f"spef_nets: {len(missing)} nets not in {args.source}, such as {sorted(missing)[0]}")
    print(f"spef_nets: {args.mode} {len(found)} of {len(wanted)} nets, {nets_seen} nets in {args.source}")


if __name__ == "__main__":
    main()
