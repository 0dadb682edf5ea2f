#!/usr/bin/env python3
"""Worst port slack by interface and corner, from the block's side of check-views-timing."""

import csv
import re
import sys

# Interfaces, with the budget each port has in the functional SDC
GROUPS = [
    ("shader inputs", r"shd_req_(valid|data\[\d+\])$", "365 ps"),
    ("shader outputs", r"shd_(req_ready|rsp_valid|rsp_data\[\d+\])$", "365 ps"),
    ("L2 inputs", r"(l2_req_ready|l2_fill_valid|l2_fill_data\[\d+\])$", "500 ps"),
    ("L2 outputs", r"(l2_req_valid|l2_req_addr\[\d+\]|l2_fill_ready)$", "500 ps"),
    ("register port inputs", r"(cfg_req|cfg_we|cfg_addr\[\d+\]|cfg_wdata\[\d+\])$", "2 ns"),
    ("register port outputs", r"(cfg_ack|cfg_rdata\[\d+\])$", "2 ns"),
    ("scan inputs", r"scan_in\[\d+\]$", "365 ps"),
    ("scan outputs", r"scan_out\[\d+\]$", "365 ps"),
]

# cfg_addr[1:0] are not read, so they have no path to judge.
UNREAD = {"cfg_addr[0]", "cfg_addr[1]"}


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "signed_setup" not in rows[0]:
        sys.exit(f"port_budgets: no port slack in {path}")
    return {row["port"]: row for row in rows}


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: port_budgets.py CORNER=block_CORNER.tsv ...")
    corners = []
    for argument in sys.argv[1:]:
        corner, _, path = argument.partition("=")
        corners.append((corner, read(path)))

    header = ["Interface", "Budget"] + [f"{corner} {check}" for corner, _ in corners for check in ("setup", "hold")]
    rows = []
    for name, pattern, budget in GROUPS:
        row = [name, budget]
        for corner, ports in corners:
            matched = [ports[port] for port in ports if re.match(pattern, port) and port not in UNREAD]
            if not matched:
                sys.exit(f"port_budgets: no {name} at {corner}")
            for column in ("signed_setup", "signed_hold"):
                values = [float(port[column]) for port in matched if port[column] not in ("", "nan")]
                row.append(f"{min(values):+.1f}" if values else "none")
        rows.append(row)

    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
