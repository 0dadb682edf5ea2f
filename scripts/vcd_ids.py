#!/usr/bin/env python3
"""Rename VCD identifier codes that begin with '#' (rewrites the file in place).

OpenSTA's read_vcd takes a token that begins with '#' for a timestamp, so a
vector or real value change on such a code stops it with "stoll". Verilator
hands out codes in order, so any change to the bench can move a '#' code
onto a vector or a real. Each such code gets a prefix longer than every code
in the file, which keeps the new codes apart from the old ones.
"""

import os
import sys


def read_codes(path):
    codes = set()
    with open(path) as trace:
        for line in trace:
            if line.lstrip().startswith("$var"):
                fields = line.split()
                if len(fields) < 6 or fields[-1] != "$end":
                    sys.exit(f"vcd_ids: cannot read '{line.strip()}' in {path}")
                codes.add(fields[3])
            elif line.startswith("$enddefinitions"):
                return codes
    sys.exit(f"vcd_ids: no $enddefinitions in {path}")


def rename(path):
    codes = read_codes(path)
    prefix = "~" * (max(len(code) for code in codes) + 1)
    renamed = {code: prefix + code[1:] for code in codes if code.startswith("#")}
    if not renamed:
        return 0

    temporary = path + ".tmp"
    with open(path) as trace, open(temporary, "w") as out:
        in_header = True
        for line in trace:
            if in_header:
                if line.lstrip().startswith("$var"):
                    fields = line.split()
                    if fields[3] in renamed:
                        fields[3] = renamed[fields[3]]
                        indent = line[:len(line) - len(line.lstrip())]
                        line = indent + " ".join(fields) + "\n"
                elif line.startswith("$enddefinitions"):
                    in_header = False
            elif line[:1] in ("b", "B", "r", "R"):
                value, _, code = line.rstrip("\n").partition(" ")
                if code in renamed:
                    line = f"{value} {renamed[code]}\n"
            elif line[:1] in ("0", "1", "x", "X", "z", "Z"):
                code = line[1:].rstrip("\n")
                if code in renamed:
                    line = f"{line[0]}{renamed[code]}\n"
            out.write(line)
    os.replace(temporary, path)
    return len(renamed)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: vcd_ids.py TRACE.vcd ...")
    for path in sys.argv[1:]:
        count = rename(path)
        print(f"vcd_ids: {path}: {count} codes beginning with '#' renamed")


if __name__ == "__main__":
    main()
