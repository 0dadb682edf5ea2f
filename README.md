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

![Routed block, run 23](runs/images/vtu_routed.png)

The picture is run 23: data banks along the north edge in two mirrored
pairs, queue and tag macros in the north-west corner, the staging file at
the centre, the shader port on the west edge and the register port,
clocks and scan pins on the south edge.

**The block is not signed off.** Run 23 (`runs/23_rtl_mends.rst`) is the
RTL of commit 6a828dc routed from an empty build folder with `make gds`
and signed off as routed with `--record` (`runs/signoff.csv`). Its
verdict is SIGNOFF FAIL on two checks (27 pass, 5 do not apply): setup misses by 6.6 ps at
one coalescer endpoint at SS, hold by 15.9 ps at FF (five endpoints),
and 69 pins are over the slew limit at SS. LVS, DRC, routing, clocks
(port skew 42.5 ps at SS against 45.5 ps), the RTL comparison, gate-level
simulation, IR drop and the goals pass. The open items are listed in
`signoff/pending`.

The ECO that ran on run 19's routed block (runs 20 to 22: clock leaves
of late port registers, slew, setup and hold repair, and its routing
sessions) is not part of the build or of CI. Its scripts stay in
`flow/` (`eco*.tcl`, `eco_route.sh`, `spef_nets.py`, `wire_shorts.tcl`,
`wire_shapes.py` and `flow/tests`) and run at commit 50bf916, with
`make eco` there. Run 23 was not taken through it.

The table below is run 23's unless a row says otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Quad interval, sustained all-hit stream | at most 2.0 cycles | 2.00, and 2.00 in both weight-0 windows of `directed` | sign-off's bench, run 23 |
| All-hit quad latency | at most 28 cycles | 26 | sign-off's bench, run 23 |
| Die area | at most 47,200 um2 | 47,128 um2 (246.9 x 190.9 um, core 242.6 x 186.6 um, fixed in the floorplan stage) | run 23 |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty, 909 ps | WNS at least 0 | -6.6 ps at one endpoint, `u_coalesce.quad_offset_z[217]` to `u_coalesce.quad_line[982]`; +153.4 ps at TT, +199.6 ps at FF | run 23 |
| Hold at SS, TT and FF, 8 ps uncertainty | not negative | -15.9 ps at FF on five endpoints (worst the scan input `u_addr.s3_clamp[0]/SI` from `u_tag.miss_incr[0]`) and -9.4 ps at TT on two, in both modes; +2.2 ps at SS | run 23 |
| Slew and capacitance | Liberty's limits | slew: 69 pins over at SS (worst 346.8 ps against 320 ps, inputs of `u_stage` cells), 39 at TT, 67 at FF; capacitance: no pin over | run 23 |
| Clock-pin slew | at most 60 ps at TT | 48.6 ps, no pin over | run 23 |
| Port budgets (365 ps shader, 500 ps L2, 2 ns register port) | in the SDC from the mean clock arrival | sign-off's `sdc`, `constrained` and `exceptions` checks pass; worst port slack by interface in `doc/integration.rst` (run 09) | run 23 |
| Skew at the port registers | within 5% of the period or 30 ps of the mean | 42.5 ps at SS, 36.5 ps at TT, 35.3 ps at FF; none of the 1,163 `clk_core` port registers over 45.5 ps | run 23 |
| SLVT share | at most 35% of cells | 15.0% | run 23, `make check` |
| Utilization at the start, core shape | 54%, 1.3 wide to 1 tall | the outline is fixed at the RTL freeze's 54%, aspect 1.300; the present RTL fills 57.4% of it at synthesis and 61.8% when placed | run 23, `make check` |
| Staging file's placed box | at most a fifth of the core | 12.2% of the core | run 23, `make check` |
| Pins | shader west, L2 north, the rest south | met | run 23, `make check` |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7, power pins on M9; sign-off's `routing` check passes | run 23 |
| DRC and LVS | no violation | both pass (LVS traces metal to the cell pins, since the kit has no LVS deck) | run 23 |
| RTL against the layout | every register proved | 17,053 of 17,053 registers, 216 of 216 outputs | run 23 |
| Scan | 16 chains within one flop, lockup latch at each change of clock | 16 chains of 1,046 and 1,047 flops, 2 lockup latches; shift simulation passes on the final netlist | run 23, `make check` and `make scan-sim` |
| Four-state reset | no control output unknown after reset | passes on the final netlist | run 23, `make four-state` |
| Idle power after 1,000 request-free cycles | at most 15% of the sustained workload's | 6.3% (3.94 against 63.08 mW, TT, final database) | run 23, `make idle-power` |
| Static IR drop | within 3% per rail | 1.34% on VDD, 1.26% on VSS | run 23 |
| Cells | estimate 50,000; limits ceiling 100,000 | 133,230 at synthesis; 121,880 without buffers and ties (the size check passes at 1.5 times) | run 23 |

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
  `doc/verification.rst`. The register port's reset race has a bench of
  its own (`make unit`).
- RTL changes since the freeze at 340dd3d, each with its reason in its
  run record: the shader input register loads on the registered ready,
  the L2 request leaves through a two-entry output register and fills
  land in a one-entry buffer (one cycle more of miss latency), the
  address unit's buffer is pointer-addressed, the staging file's selects
  are copied per 64 loads, and the coalescer's constant window bit is
  written as a constant (`runs/07_closure.rst`); the coalescer's slot
  lines are selected a cycle earlier (`runs/10_slot_lines.rst`); taps of
  weight 0 read no bank word, and the register port's request and read
  data no longer take the core-reset-cleared ready flag
  (`runs/23_rtl_mends.rst`).
- Constraints for the modes `func` and `shift`, synthesis with register
  names kept, scan swap, a fixed floorplan (die 47,128 um2), macro and pin
  placement, staging fence, power grid to M9, placement with setup repair,
  16 scan chains, a designed clock tree (root gates at their branch
  centres, SRAMs tapped one by one), global routing with repair margins,
  detailed routing, fill and the GDS. Run 23 went from an empty build
  folder to a routed block with no router violation in 2 h 34 min.
- Run 23's sign-off passes every check but slack and electrical: LVS,
  DRC, routing, clocks (port skew and clock-pin slew), the RTL and
  netlist comparisons, gate-level simulation, crossings, IR drop, power,
  the goals and the views' rebuilt check.
- The project's floorplan and scan check, scan shift, four-state and idle
  power scripts, and `make check-views`, pass on run 23's final database.
- Hand-off views: `make views` builds them, `make check-views` runs three
  checks of our own, and the LEF and both Liberty files from run 23 are
  committed under `views/`. `make power`, `make clock-latency`,
  `make port-budgets`, `make pin-map` and `make known-risks` give the
  figures of `doc/integration.rst`, which name the runs they come from.
- CI runs the bench with coverage, the mutants, the register-port unit
  bench, the model tests, the flow through scan stitching, the early
  sign-off run and the floorplan check.

Open (each sign-off item with its figure in `signoff/pending`):

- Setup: -6.6 ps at one coalescer endpoint at SS (run 23), where its
  global route read +30.8 ps.
- Hold: -15.9 ps at FF on five endpoints and -9.4 ps at TT on two (run
  23), where its global route read -13.5 ps.
- Slew: 69 pins over the limit at SS, 39 at TT and 67 at FF (run 23),
  where its global route read none.
- No ECO was run on run 23. The ECO of runs 20 to 22 runs at commit
  50bf916, outside the build and CI; its held route did not end clean
  (`runs/22_special_held.rst`).
- The Liberty views carry no OCV derate, so input setup and hold read
  better than sign-off's (`doc/integration.rst`).
- The block is well over the cell estimate (runs/02_lane_count.rst,
  runs/04_clock_gates.rst), and hold repair adds some 13,100 buffers,
  most of them on scan paths.
- Release 1.0 waits for SIGNOFF PASS. The committed views come from run
  23's database, which is not signed off.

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

which `.ci/run` calls, followed by the mutant check, the register-port
unit bench, the model's tests, the flow through scan stitching, the early
sign-off run on the stitched database and the floorplan and scan check.

| Command | Result |
|---|---|
| `make place` | synthesis through detailed placement in `build/vtu/`, one database per stage |
| `make gds` | clock tree, routing, fill, `final.odb` and `final.gds` |
| `make signoff` | the routed block, the views, the whole `signoff run` (`SIGNOFF_ARGS=--record` records it), then every project script on the final database |
| `make check` | floorplan and scan targets (`PLACED=` any database from global placement on) |
| `make early` | `signoff run --early` on the placed database |
| `make scan-sim`, `four-state`, `idle-power` | one project script on the final netlist or database |
| `make views`, `check-views` | the hand-off views from the final database into `build/views/` (GDS, netlist, LEF, Liberty at SS and FF, SPEF at SS, TT and FF, the SDC of each mode), and their three checks |
| `make clock-latency`, `port-budgets`, `pin-map`, `known-risks` | the integration figures of the final database |
| `make power` | idle and full-load power at TT and SS, per copy and for 96 copies |
| `make mode-timing` | both modes at SS and FF on a placed or routed database (`MODE_DB=`) |
| `make image` | the layout picture of the final database |
| `make model` | the Murphi models and their counterexamples |
| `make test` | the register-port unit bench, bench, mutants, reference model and vectors |
| `make unit` | the register-port unit bench alone (`tb/cfg_reset_race_tb.sv`, Icarus Verilog) |

`build/` is best made a link to a folder outside the checkout. A stage is
redone only when the content of its inputs changes. In run 23, with the
Makefile's thread counts, synthesis took 6 minutes, the grid, placement
and stitching 10, the clock tree with its repair 18, global routing with
its repair 31, detailed routing 1 hour 22 minutes on 10 threads with a
peak of 48.9 GB of memory (so swap was in use on a 47 GB machine), and
fill, the final report and the GDS 7. A whole `signoff run` took 58
minutes with `-j 8`.
