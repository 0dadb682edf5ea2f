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

![Routed block, run 21](runs/images/vtu_routed.png)

The picture is run 21, run 19's routed block after three ECO rounds: data banks along the north
edge in two mirrored pairs, queue and tag macros in the north-west corner,
the staging file at the centre, the shader port on the west edge and the
register port, clocks and scan pins on the south edge.

**The block is not signed off.** The latest whole `signoff run` is
recorded (`runs/signoff.csv` holds run 21's figures). Run 21
(`runs/21_held_route.rst`) is run 20's final database taken through two
more ECO rounds whose routing sessions held every wire they did not touch.
On its own extraction it meets setup (+10.8 ps at SS), hold (+8.2 ps at
FF), slew and port skew, but it fails LVS with 1,136 shorts and DRC with
141 spacing markers: the router, which reported no violation, ran its new
wires into the held ones. Its timing passes therefore do not close those
items, and the flow's ECO is back to routing every signal net again (run
20's route, `runs/20_clock_eco.rst`), which ended in SIGNOFF FAIL on setup
(-40.7 ps over 16 endpoints), hold (-0.7 ps) and slew (44 pins). Run 21
also shows that a route that keeps the repaired wires closes timing here:
its second round, timed on run 20's extraction, left no setup or hold miss
on its own. Run 22 (`runs/22_special_held.rst`) gives the router the held
wires as special boxes, so that it reports every conflict with them
(on run 21's round 2 database its short markers and the session's own
short check named the same 124 pairs of nets), and routes again the held
wires over cells that the ECO changed. Round 2 of run 20 then ended its
first held session with 25 violations in one area of 21 by 6 um, which
two ways of releasing more wires in a second session did not lower, so
run 22 has no routed database and no sign-off. The open items are listed
in `signoff/pending`.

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
| Quad interval, sustained all-hit stream | at most 2.0 cycles | 2.00 | sign-off's bench, run 20 (commit 5dce028's ECO on run 19) |
| All-hit quad latency | at most 28 cycles | 26 | sign-off's bench, run 20 |
| Die area | at most 47,200 um2 | 47,128 um2 (246.9 x 190.9 um, core 242.6 x 186.6 um, fixed in the floorplan stage) | run 09 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty, 909 ps | WNS at least 0 | run 21: +10.8 ps, but on a layout with 1,136 shorts; run 20: -40.7 ps, 16 endpoints, TNS -0.304 ns, `u_addr.out_record[295]` into the coalescer; run 19 before its ECO: -6.7 ps | run 21 (commit c5067cf, ECO rounds 2 and 3 on run 20); runs 20 and 19 |
| Hold at SS, TT and FF, 8 ps uncertainty | not negative | run 21: +8.2 ps at FF, on a layout with shorts; run 20: -0.7 ps at FF at one scan input, in both modes; run 19 before its ECO: -17.5 ps at FF over 51 | run 21; runs 20 and 19 |
| Slew and capacitance | Liberty's limits | run 21: no pin over, on a layout with shorts; run 20: 44 pins over at SS, worst 402.2 ps; run 09: no pin over | run 21; runs 20 and 09 |
| Clock-pin slew | at most 60 ps at TT | 42.4 ps, no pin over; run 16: 199.9 ps at 5 pins | run 20; run 16 |
| Port budgets (365 ps shader, 500 ps L2, 2 ns register port) | in the SDC from the mean clock arrival | sign-off's `sdc`, `constrained` and `exceptions` checks pass; worst port slack by interface in `doc/integration.rst` | run 09 |
| Skew at the port registers | within 5% of the period or 30 ps of the mean | run 20: 24.9 ps at SS, 23.9 ps at TT, 23.2 ps at FF, none of the 1,165 `clk_core` port registers over 45.5 ps; run 19: 59.4 ps at SS, 98 over | run 20; run 19 |
| SLVT share | at most 35% of cells | 15.6% | run 21, `make check` |
| Utilization at the start, core shape | 54%, 1.3 wide to 1 tall | 54.5%, aspect 1.300; 58.6% placed at the end (run 09). The outline is fixed at the RTL freeze's 54%, and the present RTL fills 57.3% of it at synthesis | run 09 and run 10, `make check` |
| Staging file's placed box | at most a fifth of the core | 12.1% of the core | run 21, `make check` |
| Pins | shader west, L2 north, the rest south | met | run 09, `make check` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, power pins on M9; sign-off's `routing` check passes | run 09 |
| DRC and LVS | no violation | run 21: LVS 1,136 shorts, DRC 141 spacing markers in 100 of 500 windows, left by its held routes; run 20: both pass (LVS traces metal to the cell pins, since the kit has no LVS deck) | run 21; run 20 |
| RTL against the layout | every register proved | 17,053 of 17,053 registers, 216 of 216 outputs | run 20 |
| Scan | 16 chains within one flop, lockup latch at each change of clock | 16 chains of 1,046 and 1,047 flops, 2 lockup latches; shift simulation passes on the final netlist | run 20 |
| Four-state reset | no control output unknown after reset | passes on the final netlist | run 20 |
| Idle power after 1,000 request-free cycles | at most 15% of the sustained workload's | 5.8% (3.65 against 62.69 mW, TT, final database) | run 21, `make idle-power` |
| Static IR drop | within 3% per rail | 1.34% on VDD, 1.26% on VSS | run 20 |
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
  power scripts pass on run 21's final database.
- The scripted ECO (`make eco`, part of `make signoff`), in one to three
  rounds:
  a clock ECO that brings late port registers towards the mean arrival
  (run 20), then slew, setup and hold repair on sign-off's extraction and
  on the estimate of what the session before rerouted, and a routing
  session (run 21). With `ECO_HELD_ROUTE=1` it holds the untouched wires
  as special boxes, in up to three sessions, and checks the nets it
  routed for shorts against every other wire (`flow/wire_shorts.tcl`,
  run 22); that route has not yet ended clean on a full round.
- Hand-off views: `make views` builds them, `make check-views` runs three
  checks of our own, and the LEF and both Liberty files from run 21 are
  committed under `views/`. `make power`, `make clock-latency`,
  `make port-budgets`, `make pin-map` and `make known-risks` give the
  figures of `doc/integration.rst`.
- CI runs the bench with coverage, the mutants, the model tests, the flow
  through scan stitching, the early sign-off run and the floorplan check.

Open (each sign-off item with its figure in `signoff/pending`):

- LVS and DRC: run 21's held routes left 1,136 shorts and spacing
  errors between new and held wires (`runs/21_held_route.rst`). With the
  held wires as special boxes (run 22) the router sees them, but its held
  sessions on round 2 have not ended without violations (25 at best, in
  one area), so the held route is not the default. Next: new guides by an
  incremental global route for the nets that a later session releases,
  and a first session run to 30 passes.
- Setup, hold and slew: run 21 meets them on its own extraction, but on a
  layout with shorts. With the full route that the flow now uses again,
  run 20 read -40.7 ps of setup over 16 endpoints, -0.7 ps of hold and 44
  slew pins, because routing every signal net again moved the wires that
  its repairs were timed on.
- The database that the record rests on is run 19's routed block with
  run 20's and run 21's ECO rounds; a rebuild from committed files (tree,
  routes, ECO) has not been run since the tree stage's scripts changed.
- The Liberty views carry no OCV derate, so input setup and hold read
  better than sign-off's (`doc/integration.rst`).
- The block is well over the cell estimate (runs/02_lane_count.rst,
  runs/04_clock_gates.rst), and hold repair adds some 12,400 buffers,
  most of them on scan paths.
- Release 1.0 waits for SIGNOFF PASS.
- The committed views (`views/`) come from run 21's database, which is
  not signed off.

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
| `make signoff` | the ECO, the views, the whole `signoff run` (`SIGNOFF_ARGS=--record` records it), then every project script on the final database |
| `make check` | floorplan and scan targets (`PLACED=` any database from global placement on) |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim`, `four-state`, `idle-power` | one project script on the final netlist or database |
| `make views`, `check-views` | the hand-off views from the final database into `build/views/` (GDS, netlist, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, the SDC of each mode), and their three checks |
| `make clock-latency`, `port-budgets`, `pin-map`, `known-risks` | the integration figures of the final database |
| `make power` | idle and full-load power at TT and SS, per copy and for 96 copies |
| `make mode-timing` | both modes at SS and FF on a placed or routed database (`MODE_DB=`) |
| `make eco` | the scripted ECO on the routed block, in rounds in `build/vtu/eco`, `eco2` and `eco3`, each on sign-off's extraction of the one before: clock leaves of late port registers, then slew, setup and hold twice (the second time on the first one's estimate), hold per mode at FF, and one routing session of every signal net (`ECO_ROUNDS=` 1 to 3, one by default; `ECO_HELD_ROUTE=1` holds the untouched wires as special boxes and checks for shorts, not yet clean on a full round, run 22) |
| `make image` | the layout picture of the final database |
| `make model` | the Murphi models and their counterexamples |
| `make test` | bench, mutants, reference model and vectors, the short check's tests |

`build/` is best made a link to a folder outside the checkout. A stage is
redone only when the content of its inputs changes. Synthesis takes about
8 minutes, placement with stitching 15 and the clock tree with its repair
27 (run 07), global routing with its repair 34 (run 07), and detailed
routing with fill and the GDS 2 hours 45 minutes on 10 threads, with a
peak of 45 GB of memory (run 09). A whole `signoff run` took 54 minutes
with `-j 6` (run 09).
