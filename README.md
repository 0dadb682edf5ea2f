# Kidlington-VTU

Kidlington-VTU is the volume-texture address and trilinear filter unit of
one shader core of a data-center GPU. It takes quads of four pixels, turns
each pixel's FP32 (u, v, w) coordinate and mip level into the eight RGBA8
texels of a 2x2x2 footprint, reads them through a 16 KB two-way cache
backed by the L2, and blends them into one colour per pixel. The block is
SystemVerilog with a Python reference model, hardened flat in ASAP7 at
1.1 GHz with nine SRAM macros, through ORFS synthesis, the project's own
OpenROAD stages to detailed placement and scan stitching, and ORFS's clock
tree, routing and GDS steps.

![Routed block, run 19](runs/images/vtu_routed.png)

The picture is run 19 after detailed routing: data banks along the north
edge in two mirrored pairs, queue and tag macros in the north-west corner,
the staging file at the centre, the shader port on the west edge and the
register port, clocks and scan pins on the south edge.

**The block is not signed off.** The two latest whole `signoff run`s are
recorded (`runs/signoff.csv` holds run 16's figures). Run 09 (commit ed8a735) ends in SIGNOFF OPEN:
setup misses at SS by 65.2 ps, inside the coalescer, and hold by 3.6 ps
at FF on one scan input path; every other check passes, among them slew,
clock-pin slew, static IR drop and the RTL comparison, which failed on
run 06. Run 16 (commit d3be4f8, `runs/16_routed.rst`), the present RTL
routed, ends in SIGNOFF FAIL: setup at SS -323.7 ps over 1,592
endpoints, hold at FF -13.3 ps over 38 scan inputs, slew over its limit
at 154 pins at SS, clock-pin slew at 5 pins (199.9 ps at TT) and port
skew at 4 port registers (67.4 ps at SS); every check of function,
layout, extraction, IR drop and the RTL comparison passes. The open items are listed in
`signoff/pending`.

The RTL has changed since run 09 (commit 4d07fe0, `runs/10_slot_lines.rst`):
the coalescer's slot lines select candidate lines summed a cycle earlier,
and the tag unit's ready no longer carries `walk_start`. On that RTL run 10
met setup at global route (+12.9 ps, one corner a session), but its
detailed routing did not converge. Runs 11 to 15
(`runs/11_routability.rst`) found why: the project's floorplan stage
replaces the ORFS step that sets the platform's routing reserve, so
global routing had counted every track as free since the first run. The
flow now sets it (commit 8928085), and run 16 routed clean in ten passes
(3 h 17 min). Its extracted wires cost far more than the global-route
estimate (-2.4 ps there): an input path carries 311 ps of hold buffers
against a 292 ps allowance, and the queue's selects and some repair
buffers drive wires of 50 to 113 um. The routed ECO's first session
brings the resizer's setup figure to one endpoint at -52.6 ps and clears
hold, but its hold sessions chase their 15 ps margin with stalled
buffers, and it has not been routed.
The table below is run 09's unless a row says otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quad interval, sustained all-hit stream | at most 2.0 cycles | 2.00 | sign-off's bench, run 09, commit ed8a735 |
| All-hit quad latency | at most 28 cycles | 26 | sign-off's bench, run 09 |
| Die area | at most 47,200 um2 | 47,128 um2 (246.9 x 190.9 um, core 242.6 x 186.6 um, fixed in the floorplan stage) | run 09 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty, 909 ps | WNS at least 0 | -65.2 ps, 163 endpoints, TNS -1.596 ns (31 inside the coalescer, 127 from `u_regs` into `u_addr`, 5 from `u_addr` into `u_coalesce`); run 16: -323.7 ps, 1,592 endpoints, TNS -64.82 ns | run 09; run 16, commit d3be4f8 |
| Hold at SS, TT and FF, 8 ps uncertainty | not negative | -3.6 ps at FF and -1.2 ps at TT, one endpoint (`scan_in[8]` into a staging flop's SI pin), in both modes; run 16: -13.3 ps at FF, 38 scan inputs | run 09; run 16 |
| Slew and capacitance | Liberty's limits | no pin over; worst slew 313.3 ps against 320 ps at SS; run 16: 154 pins over at SS, worst 552.4 ps | run 09; run 16 |
| Clock-pin slew | at most 60 ps at TT | 58.5 ps; run 16: 199.9 ps at 5 pins | run 09; run 16 |
| Port budgets (365 ps shader, 500 ps L2, 2 ns register port) | in the SDC from the mean clock arrival | sign-off's `sdc`, `constrained` and `exceptions` checks pass; worst port slack by interface in `doc/integration.rst` | run 09 |
| Skew at the port registers | within 5% of the period or 30 ps of the mean | 35.0 ps at SS over the 1,165 `clk_core` port registers (at most 45.5), 2.7 ps over the 77 of `clk_cfg`; run 16: 67.4 ps at SS, 4 of 1,163 over | run 09; run 16 |
| SLVT share | at most 35% of cells | 12.7% | run 09, `make check` |
| Utilization at the start, core shape | 54%, 1.3 wide to 1 tall | 54.5%, aspect 1.300; 58.6% placed at the end (run 09). The outline is fixed at the RTL freeze's 54%, and the present RTL fills 57.3% of it at synthesis | run 09 and run 10, `make check` |
| Staging file's placed box | at most a fifth of the core | 12.3% of the core | run 09, `make check` |
| Pins | shader west, L2 north, the rest south | met | run 09, `make check` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, power pins on M9; sign-off's `routing` check passes | run 09 |
| DRC and LVS | no violation | both pass (LVS traces metal to the cell pins, since the kit has no LVS deck) | run 09 |
| RTL against the layout | every register proved | 16,029 of 16,029 registers, 216 of 216 outputs | run 09 |
| Scan | 16 chains within one flop, lockup latch at each change of clock | 16 chains of 978 and 979 flops, 2 lockup latches; shift simulation passes on the final netlist | run 09 |
| Four-state reset | no control output unknown after reset | passes on the final netlist | run 09 |
| Idle power after 1,000 request-free cycles | at most 15% of the sustained workload's | 6.4% (3.77 against 58.92 mW, TT, final database) | run 09, `make idle-power` |
| Static IR drop | within 3% per rail | 1.34% on VDD, 1.26% on VSS | run 09 |
| Cells | estimate 50,000; limits ceiling 100,000 | 124,792 at synthesis (the size check passes at 1.5 times) | run 09 |

Timing figures that cross an SRAM rest on its typical-only view (with a
10% derate), so they are estimates.

## Status

Closed:

- Specification, interface page, integration notes, design review and test
  plan (`doc/`).
- Protocol models of the L2 link and the tag, queue and data pipeline
  (`make model`), each also shown failing with its fix taken out.
- Full RTL with `LANES = 2`, the reference model, the vector generator and
  the top-level bench: eight runs pass under `signoff`, coverage is 99.6%
  of lines and 99.2% of branches, and the mutant check passes its bars
  (28 of 30 and 19 of 20). The surviving mutants are argued in
  `doc/verification.rst`.
- RTL changes since the freeze at 340dd3d, each with its reason in
  `runs/07_closure.rst`: the shader input register loads on the
  registered ready, the L2 request leaves through a two-entry output
  register and fills land in a one-entry buffer (one cycle more of miss
  latency), the address unit's buffer is pointer-addressed, the staging
  file's selects are copied per 64 loads, and the coalescer's constant
  window bit is written as a constant.
- Constraints for the modes `func` and `shift`, synthesis with register
  names kept, scan swap, a fixed floorplan (die 47,128 um2), macro and pin
  placement, staging fence, power grid to M9, placement with setup repair,
  16 scan chains, a designed clock tree (root gates at their branch
  centres, SRAMs tapped one by one), global routing with repair margins,
  detailed routing, fill and the GDS (run 09). The present RTL routes
  clean with the platform's routing reserve at global route (run 16).
- Run 09's whole sign-off passes every check but slack: slew, clock-pin
  slew, static IR drop and the RTL comparison, which failed on run 06,
  now pass (`runs/09_routed.rst`).
- The project's floorplan and scan check, scan shift, four-state and idle
  power scripts pass on run 09's final database.
- Hand-off views: `make views` builds them, `make check-views` runs three
  checks of our own, and the LEF and both Liberty files from run 09 are
  committed under `views/`. `make power`, `make clock-latency`,
  `make port-budgets`, `make pin-map` and `make known-risks` give the
  figures of `doc/integration.rst`.
- CI runs the bench with coverage, the mutants, the model tests, the flow
  through scan stitching, the early sign-off run and the floorplan check.

Open (each sign-off item with its figure in `signoff/pending`):

- Setup at SS. Best -65.2 ps on run 09, whose 31 worst endpoints lay
  inside the coalescer (20 levels from `pass_select_base` to
  `out_slot_line`), the RTL that commit 4d07fe0 changed. On that RTL,
  run 16 reads -323.7 ps over 1,592 endpoints: an `l2_fill_data` input
  path with five hold buffers (53 endpoints), the queue's `buffer_row[0]`
  selects behind a 36-load buffer whose far loads take 248 ps (1,035
  endpoints), and tag, coalescer and address classes of -30 to -154 ps
  (`runs/16_routed.rst`). The flow's global-route estimate read -2.4 ps
  on the same database. Runs 18 and 19 trace that gap to legalization:
  the repairs' buffers were moved up to 24 um from their places in the
  crowded tops of the bank channels under the fill pins, and the flow's
  figures had been read before it (`runs/18_legalization.rst`). With a
  soft blockage over those rows (commit 25ada75), run 19's global route
  reads +15.1 ps setup at SS with TNS 0, and one hold miss of -5.1 ps at
  FF, one corner a session (`runs/19_fill_strip.rst`). Run 19 routed
  with no violation in 1 hour 8 minutes (run 16: 3 hours 17 minutes).
- Hold at FF. Best -3.6 ps on one scan input path on run 09; run 16
  reads -13.3 ps over 38 scan inputs.
- Slew: run 09 passed; run 16 has 154 pins over 320 ps at SS, at the far
  ends of long nets of placement's repair buffers (up to 113 um).
- Clocks: run 09 passed; on run 16 five clock pins exceed 60 ps of slew
  at TT (199.9 ps at `u_coalesce.out_slot_line[104]`), and the fill
  register `u_l2_fill.fill_full` is clocked 67.4 ps after the port
  registers' mean at SS (limit 45.5 ps).
- `make eco` runs in four sessions (functional repair at SS and FF, then
  hold at FF alone in each mode, then routing). On run 16 its first
  session left one setup endpoint at -52.6 ps in the resizer's figure
  (new nets timed without wires), no hold miss and 28 slew pins. Its
  hold repairs chase the 15 ps margin: two of them ran to their buffer
  bound with the worst slack unmoved for 200 and 529 buffers, and the
  FF-only sessions buffered the fill inputs, a class that missed setup at
  SS, which they do not load. Its routing session has never run to its end, so no ECO
  has been routed or signed off.
- The Liberty views carry no OCV derate, so input setup and hold read
  better than sign-off's (`doc/integration.rst`).
- The block is well over the cell estimate (runs/02_lane_count.rst,
  runs/04_clock_gates.rst), and hold repair adds some 12,400 buffers,
  most of them on scan paths.
- Release 1.0 waits for SIGNOFF PASS.
- The committed views (`views/`) come from run 09, built from the RTL
  before commit 4d07fe0; no port changed, but their timing arcs wait for
  the next signed-off database.

Noted:

- With the gate enable taken from a flop, a core reset reaches the gated
  outputs on its second `clk_core` edge; the interface page says so, and
  the bench judges them from its third sample of a reset on.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `vtu` |
| `tb/` | the top-level bench, the scan-shift and four-state benches, and the models of the three SRAM macros |
| `model/` | reference model, vector generator, model tests, Murphi protocol models |
| `tests/cases/` | vectors written by `model/gen_vectors.py` |
| `flow/` | ORFS settings, the project's OpenROAD stages and ORFS hooks; `flow/constraints/` holds the SDC of each mode |
| `scripts/` | floorplan and scan check, scan shift, four-state, idle power, power report, view checks, mode timing, layout picture, cell and route-guide density maps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, test plan |
| `runs/` | run table, run records and the layout pictures |

## Tools and commands

The project needs the machine's `signoff` command (the sign-off), ORFS in
`$FLOW_HOME` with Yosys, OpenROAD, KLayout and the ASAP7 platform,
Verilator, Icarus Verilog, Python 3 with pytest, and Rumur for
`make model`.

The test command is

    signoff run signoff/vtu.toml --only lock,design,bench,coverage

which `.ci/run` calls, followed by the mutant check, the model's tests, the
flow through scan stitching, the early sign-off run on the stitched
database and the floorplan and scan check.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in `build/vtu/`, one database per stage |
| `make gds` | clock tree, routing, fill, `final.odb` and `final.gds` |
| `make signoff` | the views, the whole `signoff run` (`SIGNOFF_ARGS=--record` records it), then every project script on the final database |
| `make check` | floorplan and scan targets (`PLACED=` any database from global placement on) |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim`, `four-state`, `idle-power` | one project script on the final netlist or database |
| `make views`, `check-views` | the hand-off views from the final database into `build/views/` (GDS, netlist, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, the SDC of each mode), and their three checks |
| `make clock-latency`, `port-budgets`, `pin-map`, `known-risks` | the integration figures of the final database |
| `make power` | idle and full-load power at TT and SS, per copy and for 96 copies |
| `make mode-timing` | both modes at SS and FF on a placed or routed database (`MODE_DB=`) |
| `make eco` | the scripted ECO on the routed block (see Open) |
| `make image` | the layout picture of the final database |
| `make model` | the Murphi models and their counterexamples |
| `make test` | bench, mutants, reference model and vectors |

`build/` is best made a link to a folder outside the checkout. A stage is
redone only when the content of its inputs changes. Synthesis takes about
8 minutes, placement with stitching 15 and the clock tree with its repair
27 (run 07), global routing with its repair 34 (run 07), and detailed
routing with fill and the GDS 2 hours 45 minutes on 10 threads, with a
peak of 45 GB of memory (run 09). A whole `signoff run` took 54 minutes
with `-j 6` (run 09).
