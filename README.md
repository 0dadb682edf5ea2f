# Kidlington-VTU

Kidlington-VTU is the volume-texture address and trilinear filter unit of
one shader core of a data-center GPU. It takes quads of four pixels, turns
each pixel's FP32 (u, v, w) coordinate and mip level into the eight RGBA8
texels of a 2x2x2 footprint, reads them through a 16 KB two-way cache
backed by the L2, and blends them into one colour per pixel. The block is
SystemVerilog with a Python reference model, hardened flat in ASAP7 at
1.1 GHz with nine SRAM macros, through ORFS synthesis and the project's own
OpenROAD stages.

![Placed block, run 03](runs/images/vtu_placed.png)

The picture is the placed block of run 03: data banks along the north
edge in two mirrored pairs, queue and tag macros in the north-west
corner, the staging file's fence at the centre, and the M9 power straps.

**The block is not signed off.** It has been taken through detailed
placement; clock tree, routing, GDS and the full sign-off run are still
to come.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quad interval, sustained all-hit stream | at most 2.0 cycles | 2.00 | bench `workload`, commit 2a7efc7 |
| All-hit quad latency | at most 28 cycles | 26 | bench `directed` and `workload`, commit 2a7efc7 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty, 909 ps | WNS at least 0 at sign-off; at most 45 ps short at placement | -6.6 ps, TNS -57 ps (placed, estimated wires) | run 03, commit 7c63c47 |
| Hold at SS and FF, 8 ps uncertainty | not negative | not measured (no clock tree) | |
| Port budgets (365 ps shader, 500 ps L2, 2 ns register port) | in the SDC from the mean clock arrival | constraints pass the early sign-off run | run 03 |
| SLVT share | at most 35% of cells | 10.7% | run 03 |
| Utilization at the start, core shape | 54%, 1.3 wide to 1 tall | 54.0%, 234.5 x 180.4 um | run 03 |
| Staging file's placed box | at most a fifth of the core | 8.8% of the core | run 03 |
| Pins | shader west, L2 north, the rest south | met | run 03 |
| Signal layers | M1 to M7, M8 and M9 for power | M2 to M7 set for signals, power pins on M9 | run 03 |
| Idle power after 1,000 request-free cycles | at most 15% of the sustained workload's | not measured | |
| Static IR drop | within 3% per rail | not measured | |
| Cells | estimate 50,000; limits ceiling 100,000 | 113,765 at synthesis, 120,182 placed | run 03 |

Figures at placement rest on estimated wires and ideal clocks, and the
SRAM macros have typical-only timing views, so every timing figure that
crosses a macro is an estimate.

## Status

Closed:

- Specification, interface page, integration notes and design review
  (`doc/`).
- Protocol models of the L2 link and the tag, queue and data pipeline
  (`make model`), each also shown failing with its fix taken out.
- Full RTL with `LANES = 2`, the reference model, the vector generator and
  the top-level bench: eight runs pass under `signoff`, and the mutant
  check passes its bars.
- Constraints for the modes `func` and `shift`, ORFS synthesis, scan flop
  swap, floorplan, macro and pin placement, staging fence, power grid to
  M9, global and detailed placement with setup repair.

Open:

- Scan chain stitching, clock tree, routing, GDS, the whole sign-off run
  and the project's own scripts for scan shift, four-state simulation,
  idle power and port skew.
- Coverage in CI and RTL freeze.
- The block is more than twice the cell estimate: the address unit's
  output buffer, the coalescer and the staging file are each larger than
  planned (runs/02_lane_count.rst).
- Surviving mutants that change no port are argued in
  `doc/verification.rst`; two of them only affect clock gating.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `vtu` |
| `tb/` | the top-level bench and the models of the two SRAM macros whose kit files are stubs |
| `model/` | reference model, vector generator, model tests, Murphi protocol models |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `flow/` | ORFS synthesis settings and the project's OpenROAD stages; `flow/constraints/` holds the SDC of each mode |
| `scripts/` | the floorplan and scan target check |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, test plan |
| `runs/` | run table, run records and the layout picture |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), ORFS in
`$FLOW_HOME` with Yosys, OpenROAD and the ASAP7 platform, Verilator,
Python 3 with pytest, and Rumur for `make model`.

The test command is

    signoff run signoff/vtu.toml --only lock,design,bench

which `.ci/run` calls, followed by the mutant check, the model's tests, the
flow through global placement, the early sign-off run on the placed
database and the floorplan check. `make test` runs the bench, mutants and
model tests alone.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in `build/vtu/`, one database per stage |
| `make check` | floorplan and scan targets of the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make model` | the Murphi models and their counterexamples |
| `make test` | bench, mutants, reference model and vectors |

`build/` is best made a link to a folder outside the checkout. A stage is
redone only when the content of its inputs changes.
