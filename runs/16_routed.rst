Run 16: the present RTL routed with the platform's reserve
============================================================

Run 16 routes the RTL of commit 4d07fe0 with the flow of commit d3be4f8:
the tree database of run 10's repeat (``runs/11_routability.rst``, which
gave run 10's figures again), global
routing with the platform's reserve of a quarter of each layer (commit
8928085), and the global-route stage's hold repair bounded (commit
d3be4f8). It is run 15 carried on through detailed routing, which runs
10 to 15 left open.

The hold repair after global routing
------------------------------------

Run 15's global-route stage never ended: its hold repair cleared all but
-56.7 ps of the -2,149.5 ps of hold it found within 230 iterations and 495
buffers, then added about one buffer an iteration, over 1,000 iterations,
without moving its worst (-11.4 ps at ``u_data.read_done[3]``'s scan input)
or its total. ORFS calls ``repair_timing`` for setup and hold together,
and the hold loop's only end is a buffer count of a fifth of the
instances.

Commit d3be4f8 replaces ORFS's ``repair_timing_helper`` in
``flow/grt_pre.tcl``: setup with ORFS's own arguments, then hold alone.
Three attempts of run 16's global-route stage found the bound:

- ``-max_passes 300``: the hold loop was at iteration 390 with 731
  buffers and the same slack when the stage was stopped.
- ``-max_iterations 400 -max_buffer_percent 0.5``: the buffer bound ended
  the loop at 761 buffers, after iteration 410, so ``-max_iterations``
  does not bound it either; but reaching the buffer bound is an error
  (``[ERROR RSZ-0060] Max buffer count reached``), and the stage ended
  without a database.
- The same bound with that one error caught (commit d3be4f8): the stage
  wrote its database after 3,294 s (5.1 GB at peak).

The comment in ``flow/grt_pre.tcl`` says the repair is bounded by its
iterations and by its buffers; only the buffer bound acts. The comment is
left as it stands until the stage's inputs change for another reason,
since any edit to the file makes ``make`` redo global and detailed routing.

The ECO's hold repairs (``flow/eco.tcl``, ``flow/eco_hold.tcl``) take the
same bound through ``eco_repair_hold`` in ``flow/eco_common.tcl``; they
have not run on this database yet.

Global route
------------

The flow's figures, at both corners together with a 40 ps setup margin,
against run 15 (the same flow up to the hold repair) and run 10 (no
reserve). From ``build/vtu/logs/5_1_grt.log``:

==================================  ===========  ===========  ===========
Figure                              Run 10       Run 15       Run 16
==================================  ===========  ===========  ===========
Reserve on M2 to M7                 0            0.25         0.25
Extra iterations to clear overflow  1            10           10
Overflow at the end                 0            0            0
Wire length (um)                    1,347,754    1,436,336    1,436,336
Setup before repair                 -54.6 ps     -183.4 ps    -183.4 ps
Failing endpoints before repair     1,422        3,004        3,004
Setup after repair                  +32.1 ps     -2.4 ps      -2.4 ps
Hold before repair                  --           -46.1 ps     -46.1 ps
Hold after repair                   finished     stalled at   -11.4 ps,
                                                 -11.4 ps     TNS -56.7 ps
Hold buffers                        851          1,086 or     761
                                                 more
==================================  ===========  ===========  ===========

The setup repair resized 1,671 cells (1,399 of them to another
threshold), inserted 88 buffers and cloned 6 cells; its worst endpoint
at the end was ``u_addr.out_record[399]``.

Route-guide density on M2 to M4 per 10 um tile (``scripts/guide_density.py
build/vtu/route.guide 1000``), in the band under the bank row, rows
labelled by their lower edge in tens of um:

::

   tiles 455, coverage mean 18.20, p90 32.11, p99 39.67, max 41.50
   10 18.1 13.8 17.7 21.6 22.7 24.5 23.8 10.6 16.0 38.0 30.8 15.0 14.2 15.0 34.5 36.4 13.7 16.2 36.1 39.7 38.2 29.1 20.8 20.3  8.0
    9 18.4 16.3 15.6 23.0 22.4 21.2 23.0 27.1 28.6 35.9 41.2 41.5 39.9 40.3 39.6 37.3 35.1 35.9 38.2 37.8 37.1 27.7 23.0 20.1  6.6
    8 24.3 15.9 16.4 22.3 21.2 22.3 22.5 24.1 25.4 28.9 33.9 35.4 36.7 38.0 35.1 33.4 33.8 28.5 24.9 23.5 23.2 22.8 26.2 18.4  3.0

The densest tile fell from 45.5 (run 10) to 41.5: the reserve moved
wire up to M4 to M7 and around the band.

Detailed routing
----------------

ORFS's detailed router on 10 threads (``make route``), its violations
after each pass against runs 09 and 10 (``runs/10_slot_lines.rst``),
from ``build/vtu/logs/5_2_route.log``. A first attempt was stopped in its
fourth pass so that the previous record could be written; the route
below was started again from the same global-route database, and its
first three passes gave the same counts.

=====  ==========  ==========  ==========  ==============
Pass   Run 09      Run 10      Run 16      Run 16 minutes
=====  ==========  ==========  ==========  ==============
1      64,306      97,605      60,827      51.6
2      13,771      42,319      13,697      60.4
3      10,296      41,072      12,009      43.6
4      --          stopped     1,114       22.5
5      --          --          200         5.0
10     174         --          0           --
=====  ==========  ==========  ==========  ==============

Run 16's passes 6 to 9 left 46, 11, 6 and 6 violations, and the tenth
none. The router took 3 hours 17 minutes with pin access, with a peak
of 47.6 GB (16 GB of swap were on, and nothing else ran), against run
09's 26 passes in 2 hours 34 minutes. Routed wire is 1,176,860 um: 225,497
on M2, 386,890 on M3, 261,437 on M4, 148,965 on M5, 120,171 on M6 and
33,898 on M7. Fill, the final report and the GDS merge (``make gds``)
took 12 minutes more. The layout picture ``runs/images/vtu_routed.png``
is now this database's (``make image``).

So the platform's reserve at global route makes the present RTL
routable, which runs 10 to 15 left open.

Sign-off
--------

``signoff run signoff/vtu.toml --record -j 6`` on this database
(``final.odb`` and ``final.gds`` copied from ``6_final``), beside the
ECO's own extraction. From its printout:

=============  ========  ==============================================
Check          Result    Figure
=============  ========  ==============================================
others         PASS      as on run 09: lock, size, placement, design,
                         structure, grid, bench, coverage, crossings,
                         equiv, lvs, rtl, power, parasitics, corners,
                         gatesim, ir, macros, drc, mutants, routing and
                         goals
slack          OPEN      setup at SS -323.7 ps, 1,592 of 34,446
                         endpoints, 64.82 ns in all; at TT -107.2 ps,
                         one endpoint; hold at FF -13.3 ps, 38
                         endpoints, 0.137 ns in all, in both modes
electrical     FAIL      slew over 320 ps at 154 pins at SS (worst
                         552.4 ps at ``_191299_/A``), 86 at TT and 115
                         at FF, in both modes
clocks         FAIL      port skew at SS 67.4 ps against 45.5 ps at
                         ``u_l2_fill.fill_full`` (4 of 1,163 port
                         registers over; 2 at TT and FF); clock-pin slew
                         at TT 199.9 ps against 60 ps at
                         ``u_coalesce.out_slot_line[104]`` (5 pins), in
                         both modes
audits         PASS      exceptions, constrained and sdc: the timing
                         audits of the constraints
rebuilt        ERROR     no ``build/views/vtu.lef``: the views were not
                         built before this run (``make signoff`` builds
                         them first)
=============  ========  ==============================================

``make check PLACED=build/vtu/final.odb`` on the same database passes
every floorplan and scan target: SLVT 16.0% of cells, the staging file's
box 12.2% of the core, placed utilization 61.5% (152,829 cells, 20,324
um2 of cells and 7,525 um2 of macros), 16,738 scan flops on 16 chains of
1,046 to 1,047. The other project scripts (scan shift, four-state, idle
power) and the views were not run on it.

The run took 1 hour 50 minutes, most of it in the routing check and in
the timing audits of func and shift at SS (about an hour each, on one
thread). It ended::

   SIGNOFF FAIL vtu (not signed off): 25 passed; failed: clocks, electrical, rebuilt; open: slack; not applicable: frozen, antenna, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` (setup -0.32369 ns, hold
-0.013261 ns, 132,926 cells at synthesis, 20,164 um2 of cells, 1,176,860
um of wire, 94.6 mW).

Setup at SS by launching and capturing unit, from
``build/signoff/vtu/timing/func/SS/sta.tsv``:

===========  ==================  ==========  =============
Endpoints    From                To          Worst (ps)
===========  ==================  ==========  =============
53           ``l2_fill_data``    u_l2_fill   -323.7
1,035        u_queue             u_queue     -193.7
44           u_coalesce          u_tag       -153.8
9            u_queue             u_data      -69.4
163          u_tag               u_coalesce  -55.7
195          u_tag               u_addr      -47.7
23           u_coalesce          u_coalesce  -36.0
2            u_tag               u_shd_in    -30.2
41           u_queue             u_addr      -29.7
7            u_addr              u_coalesce  -12.0
16           u_data              u_stage     -9.6
4            other               other       -5.3 or better
===========  ==================  ==========  =============

What the two worst classes show, read from ``setup.rpt`` and
``max_slew.rpt`` of that folder:

- ``l2_fill_data[11]`` to ``u_l2_fill.fill_line[11]``: after the 500 ps
  input budget the path takes 615 ps from the pin against 292 ps
  allowed, 311 ps of it in five hold buffers (``hold28320`` to
  ``hold28322``, ``hold39062`` and ``hold39063``) and 183 ps in an
  ``AO21x1`` driving 18 fF. The buffers are there for
  the same pin's hold at FF; at SS they cost the setup.
- ``u_queue.head_need[30]`` to ``u_queue.buffer_row[0][*]``: twelve levels
  reach ``place18624`` (``BUFx12``, 36 loads, 60.8 fF), and its far loads
  take 248 ps more at the next ``AO221x1`` (``_201709_``, whose ``B2``
  pin has a slew of 472 ps): the wire, not the logic, takes the time.
- The worst slew pins end two-pin nets of placement's repair buffers:
  ``place25509`` (``BUFx2``) drives ``_191299_/A`` 113.1 um away and
  ``place25501`` (``BUFx3``) drives ``_136772_/A`` 88.7 um away (Manhattan
  distance between cell origins, from a scratch OpenROAD script that is
  not committed).

The flow's setup after the global-route stage was -2.4 ps, so the extracted wires on these nets cost
far more than the global-route estimate did. Where that gap comes from
(layer assignment, the estimate's resistance, detours around the
reserve) has not been traced; run 06 lost 57 ps and run 09 about 55 ps
between the two.

The ECO on the routed database
------------------------------

``make eco``, started beside the sign-off run. Its extraction
(``signoff run --only parasitics``) and three repair sessions ran; the
figures are the resizer's, with the new and changed nets timed without
wires (EST-0027). From that ECO's logs, ``build/vtu/eco/logs/eco_*.log``,
which the second ECO below replaced:

========================  ==========================  ==========================  ===========
Session                   Before                      After                       Hold bufs
========================  ==========================  ==========================  ===========
eco_1, func, SS and FF    setup -324.1 ps (1,593),    setup -52.6 ps (1),         765 (bound)
                          hold -13.3 ps (38),         hold none,
                          slew 174 pins               slew 28 pins
eco_2, func, FF           no miss; 1,042 under the    no miss                     769 (bound)
                          15 ps margin
eco_3, shift, FF          no miss; 552 under the      no miss                     562
                          margin
========================  ==========================  ==========================  ===========

The sessions took 1,163, 362 and 299 s. The one setup miss left after
the first session is ``l2_fill_data[11]``
to ``u_l2_fill.fill_line[11]``, the hold-buffered input path above.

The hold repairs spent most of their buffers on the 15 ps margin; two
of them stalled, and the third worked on a class that missed setup:

- eco_1 cleared every hold miss within 130 buffers, then raised the
  worst slack to +8.5 ps by 560 buffers, and spent the last 200 with the
  worst fixed at +8.5 ps (``u_data.bank_word[155]``'s scan input) until
  its bound.
- eco_2 raised the worst from +7.3 to +12.3 ps in 240 buffers, then
  spent 529 more with it fixed at +12.3 ps (``u_data.quad_open``) until
  its bound.
- eco_3, with FF alone loaded, worked first on
  ``u_l2_fill.fill_line``'s data inputs, the class that missed setup at
  SS before the first session; a session that loads only FF cannot see
  what a buffer costs there.

Its routing session waited for the sign-off run to free memory, and was
stopped before it began: its database carried the stalled buffers.

The ECO's hold margin by session
--------------------------------

``eco_repair_hold`` now takes the session's margin: 15 ps in the first
session, which loads SS and FF and so sees the setup that a hold buffer
costs, and 0 ps in the two FF-only sessions, which repair what sign-off
at FF would fail and nothing more. The second ECO on run 16 ran with
that change from the same extraction (commit 51487ae): its first session
gave the first ECO's figures again (setup one endpoint at -52.6 ps, no
hold miss, 28 slew pins, 765 hold buffers at the bound, 1,117 s), and the
two FF-only sessions found no hold miss and inserted no buffer (305 and
289 s). Its routing session started once the sign-off run had ended,
and was still in pin access when this record was written, so it too has
not been routed; its first pass has not been seen.

Next
----

- The ECO's hold sessions: repair at one corner with a margin only for
  what sign-off would fail, and keep the setup corner loaded where the
  buffers go on input paths; bound the margin repair so that a stalled
  endpoint does not spend the buffer bound. Then route the ECO and sign
  it off.
- The input path ``l2_fill_data`` to ``u_l2_fill``: the 500 ps budget
  leaves 290 ps, and hold at FF wants 300 ps of buffers on the same pins.
  The fill register's clock arrival against the port budget's reference
  (0.339 ns against 0.384 ns at SS) bears on both; examine that before
  buffering.
- The long nets: ``place18624`` and the two-pin nets over 80 um come from
  repair before the tree; find why the global-route estimate did not
  see them.
