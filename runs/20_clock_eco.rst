Run 20: clock ECO for port skew, and the ECO routed
====================================================

Run 20 is run 19's routed block (commit 9bb0416's flow) taken through the
ECO stage of commit 5dce028: a clock ECO that moves the leaves of late
port registers, then the data ECO, timed on sign-off's extraction with the
clock ECO's nets estimated, and one routing session for both. It ran in
run 19's build folder, so synthesis to GDS and the extraction are run
19's, and ``make eco`` was run as ``make -o build/vtu/6_final.gds -o
build/signoff/eco-extract/parasitics/SS.spef ECO_FULL_ROUTE=1
build/vtu/eco/6_final.gds``.

Why the fill buffer is late
---------------------------

Run 19 failed port skew at every corner: 98 of 1,165 port registers more
than 45.5 ps after the mean arrival of 346.7 ps at SS. All but two are
the fill buffer's ``fill_line`` registers (``u_l2_fill``, 514 registers
on the ``clk_data`` gate), whose mean is 380.0 ps. A timing session on
run 19's final database with sign-off's SS parasitics lists every clock
buffer with its input slew and delay. The fill buffer's 26 leaf buffers
stand at y = 155 to 181 um, under the north fill pins, and hang on three
level-4 nets whose drivers stand at y = 102 to 125 um, 50 to 110 um away
(9 to 14 leaves a net)::

   leaf clkbuf_leaf_41_clk_data  in 366.3 slew 135.1 out 410.8 | from clkbuf_4_11_0_clk_data out 323.6 dist  69.8
   leaf clkbuf_leaf_48_clk_data  in 349.7 slew 114.2 out 391.9 | from clkbuf_4_14_0_clk_data out 313.7 dist  78.9
   leaf clkbuf_leaf_72_clk_data  in 387.0 slew 132.0 out 431.8 | from wire27166            out 343.7 dist 109.3

(arrival in ps with the late derate). The leaves see input slews of 115
to 135 ps, against about 40 ps elsewhere, and 35 to 45 ps of wire. The
weighted mean leaf output is 371.3 ps over all registers and 408.9 ps
over the fill buffer's. The tree stage balanced these leaves on its
placement estimate, which prices clock wire at M5's resistance and does
not see the long nets. The two other late port registers,
``u_coalesce.quad_line[332]`` and ``[594]`` (the second drives
``scan_out[10]`` through four buffers), sit on ``clkbuf_leaf_177_clk_front``, one of six coalescer
leaves on a level-5 net of 56.8 fF whose input slews reach 196 ps.

The global routes' estimate (``estimate_parasitics -global_routing``)
predicts the offset. On run 19's global-route database it put the fill
buffer 31.4 ps after the mean (399.5 against 368.1 ps), where extraction
gives 33.3 ps, so the fix could be judged without routing.

Clock ECO
---------

``flow/eco_clock.tcl`` times the routed block on that estimate at SS. A
leaf with eight or more port registers later than the mean by 25 ps gets
a new BUFx16f at the centre of its group of leaves, fed from the net at
the input of its parent buffer, and a single late port register moves to
the nearest leaf of the same gate, within 45 um, whose registers arrive
within 10 ps of the mean. On run 19 it placed two buffers, each taking ten
leaves from a level-2 net of the data branch, removed the repair buffer
``wire27166`` and ``clkbuf_4_15_0_clk_data``, which had no loads left, and
moved the two coalescer registers 30 um to leaves 127 and 128 of the front
branch. Its own figures, before and after the edit::

   eco_clock before: 1167 port registers, earliest -21.9 ps (u_shd_in.out_data\[193\]$_DFFE_PP_), latest 61.4 ps (u_l2_fill.fill_line\[494\]$_DFFE_PP_), 135 more than 45.45 ps from the mean
   eco_clock after: 1167 port registers, earliest -21.8 ps (u_shd_in.out_data\[193\]$_DFFE_PP_), latest 25.3 ps (u_l2_fill.fill_line\[494\]$_DFFE_PP_), 0 more than 45.45 ps from the mean

==============  ==================  ==================
Unit (estimate)  Before (mean, max)  After (mean, max)
==============  ==================  ==================
all registers   368.1               368.0
u_l2_fill       399.5, 429.6        380.2, 393.3
u_data          360.9, 400.5        368.8, 406.1
u_stage         365.7, 396.9        366.8, 402.5
==============  ==================  ==================

The data branch's other leaves come a few picoseconds later, since the two
level-2 nets now also drive the new buffers 60 to 70 um away.

Routing the ECO
---------------

Run 19's ECO had stopped in the router's first pass with DRT-1231 at
``u_coalesce.quad_line[807]/SE``. Three more tries showed that this does
not depend on the edit:

- Run 19's data ECO again, with the signal wires of the 32 cells within
  1 um of that pin destroyed (commit 063f4f0): the router passed the pin
  (5,980 violations after the first pass, 591 after the second) and
  stopped in the third at ``u_addr.s3_above[2]/SI``, another flop that
  the ECO had not touched. It was stopped there.
- The clock ECO alone, 9 nets, routed on its own (commit cb05a31): the
  first attempt stopped at the same ``quad_line[807]/SE``. It was stopped
  in its second attempt, since two routing sessions, one for the clock
  ECO and one for the data ECO after a new extraction, would not have
  left time for sign-off in this session.

So the routing session now routes every signal net again from its guides
after such a stop (``flow/eco_route.sh``), and ``ECO_FULL_ROUTE=1`` does
so from the start; run 20 used it, since the first attempt's stop at
``quad_line[807]`` had repeated three times on this block. Clock nets
keep their wires.

One route for both parts needs the data ECO to see the new clock. The
clock session writes the global routes' estimate of the 9 nets it
changed, and ``flow/spef_nets.py`` puts them into sign-off's extraction in
place of the old ones. Two tries before the one that served:

- Reading the estimate as a second SPEF file (commit 4d62f6d): OpenSTA's
  ``read_spef`` dropped the first file's annotation, so the first session
  timed every other net without wires and read hold at -57.6 ps over
  1,092 endpoints, no setup miss and no slew pin. It was stopped before
  routing, and the two are now one file.
- One file, but with the removed nets' coupling capacitors left in the
  other nets (commit f04cef3): 844 ``STA-1650 ... not found`` warnings,
  which fail the stage. Those capacitors now go to ground (211 of them).

With commit 5dce028 the first session read run 19's setup exactly and one
new hold miss from the moved clock::

   eco before: setup 5 endpoints below 0 ps, worst -6.7 ps
   eco before: hold 61 endpoints below 0 ps, worst -30.7 ps
   eco before:   -30.7 u_data.bank_word[131]$_DFFE_PP_/SI
   eco before: max slew 23, max capacitance 0
   eco repaired: setup 0 endpoints below 0 ps, worst none
   eco repaired: hold 0 endpoints below 0 ps, worst none
   eco repaired: max slew 5, max capacitance 0
   eco: 831 new, resized or moved cells

The hold repair stopped at its buffer bound (RSZ-0060) and two pins got
a buffer of their own. The FF-only sessions of both modes found nothing.

The routing session (``ECO_FULL_ROUTE=1``, 8 threads) destroyed the
wires of 147,831 signal nets and routed them again from their guides,
against run 19's own detailed route:

=====  ==========  ==========  ==============
Pass   Run 19      Run 20      Run 20 minutes
=====  ==========  ==========  ==============
1      59,035      59,714      25.1
2      13,167      7,629       30.8
3      11,339      4,851       19.2
4      932         553         7.5
5      160         51          1.3
6      63          4           1.0
7      3           4           0.2
8      1           0           1.3
=====  ==========  ==========  ==============

The router took 1 hour 26 minutes, the session 1 hour 33 minutes at a
peak of 47.6 GB, and ended with no violation and no antenna violation.
Routed wire is 1,130,433 um (run 19: 1,132,592 um). The final report and
the GDS merge followed in the ECO's folder.

Clock arrival after the ECO
---------------------------

``scripts/arrival_by_unit.tcl`` on run 20's final database with sign-off's
SS parasitics of it (from ``make views``), against run 19's:

==============  ======================  ======================
Unit            Run 19 (mean, latest)   Run 20 (mean, latest)
==============  ======================  ======================
all registers   346.7                   346.4
u_l2_fill       380.0, 404.8            358.6, 371.3
u_data          343.7, 393.6            348.4, 399.4
u_stage         348.8, 389.5            350.2, 395.2
u_coalesce      353.4, 412.1            353.3, 413.0
u_addr          351.4, 382.2            351.3, 381.6
==============  ======================  ======================

The fill buffer's registers now arrive 12.2 ps after the mean on average
and 24.9 ps at the latest, where the estimate had given 12.2 and 25.3 ps.
The coalescer's latest register (413.0 ps) is no port register.

Views, scripts and sign-off
---------------------------

``make views`` rebuilt the LEF and both Liberty files from the ECO's
database (11 min 47 s), and they are committed under ``views/``.
``make check``, ``scan-sim``, ``four-state`` and ``idle-power`` pass on the
final database: SLVT 15.7% of cells, staging box 12.1% of the core,
placed utilization 61.8%, 16 chains of 1,046 and 1,047 flops, idle power
5.8% of the steady 62.6 mW. ``make check-views``, run after the sign-off
run on its extraction, passes: the LEF's outline and 1,237 pins equal the
database's, both Liberty files hold every port and arc, and the wrapper's
2,222 port slacks lie within 16 ps of the block's at SS and FF. The
Liberty files it rebuilt on that extraction equal the committed ones.

``make signoff`` was not used for the record. In run 19's build folder
its prerequisites reach back to the tree stage, whose committed
``cts_post.tcl`` differs from the one that run 19's tree ran
(``19_fill_strip``), so it started the tree again and removed the routed
databases before it was stopped. ``final.odb`` and ``final.gds`` were
copied back from the ECO's folder (the files the views were built
from), and ``signoff run signoff/vtu.toml --record -j 8`` ran on them.
A first such run was stopped after 9 minutes, since its only failure by
then was the pending row for the views, which had nothing left under it;
the pending list was emptied (commit 87992b0) and the run started again.
It took 51 minutes and ended::

   SIGNOFF FAIL vtu (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record

=============  ========  ==============================================
Check          Result    Figure
=============  ========  ==============================================
clocks         PASS      port skew 24.9 ps at SS, 23.9 ps at TT, 23.2 ps
                         at FF (at most 45.5), none of 1,165 port
                         registers over; clock-pin slew 42.4 ps at TT
rebuilt        PASS      LEF and both Liberty files equal the rebuilt
                         ones
slack          FAIL      setup at SS -40.7 ps, 16 of 34,446 endpoints,
                         0.304 ns in all (``u_addr.out_record[295]`` to
                         ``u_coalesce.quad_set_odd[64]``); hold at FF
                         -0.7 ps at one endpoint
                         (``u_l2_fill.fill_line[481]`` to
                         ``u_coalesce.pass_first_even[56]/SI``), both
                         modes
electrical     FAIL      slew over 320 ps at 44 pins at SS (worst 402.2
                         ps at ``_109628_/C``), 14 at TT, 5 at FF
others         PASS      lock, size, placement, structure, bench, grid,
                         design, crossings, coverage, equiv, rtl, lvs,
                         gatesim, power, macros, parasitics, corners,
                         ir, mutants, drc, exceptions, constrained, sdc,
                         routing and goals
=============  ========  ==============================================

=====================  ==================  ==================
Figure                 Run 19 (no ECO)     Run 20
=====================  ==================  ==================
Setup at SS            -6.7 ps, 5 ends     -40.7 ps, 16 ends
Hold at FF             -17.5 ps, 51 ends   -0.7 ps, 1 end
Slew pins at SS        23                  44
Port skew at SS        59.4 ps, 98 over    24.9 ps, none over
Routed wire            1,132,590 um        1,130,433 um
=====================  ==================  ==================

Port skew is closed. The clock ECO moved the fill buffer to 12.2 ps after
the mean, as the estimate had said, and the hold misses that the moved
clock made (-30.7 ps at ``u_data.bank_word[131]/SI``) were repaired.

Setup and slew got worse, because the ECO repaired against run 19's
wires and its routing session then routed every signal net again. Of the
16 setup misses, 12 start at ``u_addr.out_record[295]``, which feeds the
coalescer's ``quad_set`` registers, and 4 are ``quad_line`` paths from the
coalescer's offset registers, the kind that run 19 already missed. The next step is either a route that keeps the
repaired wires, which needs DRT-1231 understood, or a second ECO round on
run 20's own extraction with its repairs routed the same way; each route
costs about an hour and a half.
