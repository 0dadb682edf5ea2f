Run 19: room under the fill pins, and global route met at SS
=============================================================

Run 19 is run 18 with one change: a soft blockage over the top 15 um of
each bank channel in global placement (``flow/global_place.tcl``, commit
25ada75). It started from run 18's synthesis and grid databases, which
the change does not touch, and ran ``make cts`` and ``make grt`` in a
build folder of its own, the placement and tree stages on 4 and 5
threads, global routing on 10. Commit 25ada75's second setup repair in the
tree stage (``flow/cts_post.tcl``) was written after this tree stage had
read the file, so run 19 did not run it; it was taken out again in the
next commit, which leaves the tree stage as run 19 ran it but for the
parasitics estimated again before its closing figures. Run 19's
placement stages ran on 4 threads and its tree on 5, so the command that
repeats it is ``make cts NUM_CORES=4 BACKEND_CORES=5`` followed by ``make
grt``; with other thread counts the placement may differ.

Stage times: global placement 237 s, stitching 56 s, detailed placement
176 s, tree 1,105 s, global route 1,675 s.

Why the blockage
----------------

Run 18's tree database missed setup at SS by 49.3 ps on
``l2_fill_data[76]``, whose five hold buffers had been legalized up to
22 um from the repair's places in the channel tops under the fill pins,
84 to 96% full (``runs/18_legalization.rst``). The placer logs::

   fill strip: soft blockage x 86.72 to 106.72 um, top 15.0 um of the core
   fill strip: soft blockage x 140.16 to 160.16 um, top 15.0 um of the core

Placement and tree
------------------

Detailed placement read -20.2 ps (run 18: -12.7 ps) at 58% utilization.
The tree stage added 13,035 hold buffers (run 18: 12,879). On the tree
database, timed afresh with SS alone: setup +21.5 ps and hold +27.4 ps
(run 18: -49.3 ps and +23.6 ps).

Global route
------------

No overflow (31.9% of the resources used in all). The "grt figures" lines
of ``flow/grt_pre.tcl``, with run 18's beside them:

==============================================  =====================  =====================
Point in the stage                              Run 18                 Run 19
==============================================  =====================  =====================
Estimate before repair (repair's first row)     -304.6 ps, 3,432 ends  -63.7 ps, 1,389 ends
After setup and hold repair, legalized          -140.1 ps, TNS -46.3   -59.9 ps, TNS -1.27
                                                ns, hold -65.9 ps      ns, hold -5.1 ps
Largest legalization move, first and second     23.9 um, 21.9 um       11.4 um, 0.8 um
After the second repair, legalized              -180.2 ps, TNS -23.8   +15.1 ps, TNS 0,
                                                ns, 45 slew pins       hold -5.1 ps, 4 slew
                                                                       pins
==============================================  =====================  =====================

One corner a session (``make mode-timing`` on ``5_1_grt.odb``, by its
script)::

   mode timing: vtu_func SS, propagated clocks, global-route wires: setup 15.1 ps, TNS 0.0 ps, hold 22.4 ps, 4 pins over their slew limit
   mode timing: vtu_func FF, propagated clocks, global-route wires: setup 187.9 ps, TNS 0.0 ps, hold -5.1 ps, 4 pins over their slew limit
   mode timing: vtu_shift SS, propagated clocks, global-route wires: setup 4377.0 ps, TNS 0.0 ps, hold 28.1 ps, 4 pins over their slew limit
   mode timing: vtu_shift FF, propagated clocks, global-route wires: setup 4597.4 ps, TNS 0.0 ps, hold 2.9 ps, 4 pins over their slew limit

The hold miss is one scan input of a flop, ``u_coalesce.out_row[234]/SI``
(-5.1 ps at FF in func); the stage's hold repair had stopped at -4.9 ps
on u_stage/texel[0][712]/SI (RSZ-0064). Setup at SS is the best of any
global route in ``runs/runs.rst`` (run 10: +12.9 ps), and the fill inputs
no longer lead.

Decision
--------

Setup is +15.1 ps at SS, under the flow's 40 ps setup margin, with one
hold miss of 5.1 ps left for the ECO on sign-off's parasitics. Detailed
routing was started on this database (``make route``), on 10 threads
with nothing beside it.

Detailed routing
----------------

The router's violations after each pass, against run 16's
(``runs/16_routed.rst``), from ``make route``'s log:

=====  ==========  ==========  ==============
Pass   Run 16      Run 19      Run 19 minutes
=====  ==========  ==========  ==============
1      60,827      59,035      18.2
2      13,697      13,167      20.8
3      12,009      11,339      15.2
4      1,114       932         7.4
5      200         160         1.8
6      46          63          1.0
7      11          3           2.2
8      6           1           0.3
9      6           1           0.1
10     0           0           0.5
=====  ==========  ==========  ==============

The router took 1 hour 8 minutes (the stage 1 hour 13 minutes with pin
access) against run 16's 3 hours 17 minutes, at the same peak of 47.7 GB
on 10 threads, and ended with no violation. Routed wire is 1,132,592 um:
226,665 on M2, 386,009 on M3, 260,212 on M4, 128,478 on M5, 108,876 on M6
and 22,350 on M7. Fill, the final report and the GDS merge (``make gds``)
took 10 minutes.

``make check PLACED=build/vtu/final.odb`` passes every floorplan and scan
target: SLVT 15.8% of cells, the staging file's box 12.1% of the core,
placed utilization 61.7% (153,420 cells, 20,390 um2 of cells and 7,525
um2 of macros), 16,738 scan flops on 16 chains of 1,046 to 1,047. The
layout picture ``runs/images/vtu_routed.png`` is now run 19's
(``make image``).

Sign-off
--------

``signoff run signoff/vtu.toml --record -j 8`` on the final database
(``make gds`` copies ``6_final`` to ``final.odb`` and ``final.gds``), in
45 minutes (run 16: 1 hour 50 minutes at ``-j 6``). The ECO and the views
were not run before it. From its printout:

=============  ========  ==============================================
Check          Result    Figure
=============  ========  ==============================================
others         PASS      lock, size, placement, structure, bench, grid,
                         design, crossings, coverage, equiv, rtl, lvs,
                         gatesim, power, macros, parasitics, corners,
                         ir, mutants, drc, exceptions, constrained, sdc,
                         routing and goals
slack          OPEN      setup at SS -6.7 ps, 5 of 34,446 endpoints,
                         0.019 ns in all (u_coalesce.quad_offset_x[54]
                         to u_coalesce.quad_line[1051]); hold at FF
                         -17.5 ps, 51 endpoints, 0.257 ns in all, and at
                         TT -2.6 ps at one (u_tag.pass_issued[2] to
                         u_coalesce.out_row[236]/SI), in both modes
electrical     OPEN      slew over 320 ps at 23 pins at SS (worst 363.5
                         ps at ``_175331_/B``), 12 at TT, 10 at FF
clocks         FAIL      clock-pin slew now passes, so the pending row
                         for it fails until it is taken out; port skew
                         at SS 59.4 ps against 45.5 ps at
                         u_coalesce.quad_line[332] (406.1 ps against a
                         mean of 346.7 ps), 98 of 1,165 port registers
                         over; 44 at TT, 40 at FF
rebuilt        OPEN      no ``build/views/vtu.lef``: the views were not
                         built for this run
=============  ========  ==============================================

It ended::

   SIGNOFF FAIL vtu (not signed off): 25 passed; failed: clocks; open: slack, electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

and wrote its figures to ``runs/signoff.csv`` (setup -0.006703 ns, hold
-0.017528 ns, 20,231 um2 of cells, 1,132,590 um of wire, 94.6 mW). Against
run 16 on the same RTL, setup went from -323.7 ps over 1,592 endpoints to
-6.7 ps over 5, slew from 154 pins to 23, and clock-pin slew from 5 pins
over to none; port skew went from 4 registers over to 98. The pending row
for clock-pin slew is taken out.

Port skew is now the largest open class. The mean arrival over all
registers is 346.7 ps at SS, and the coalescer's port registers arrive
about 60 ps after it. The tree stage lines up the four gated branches with
the latest of them (``flow/cts_branches.tcl``: means of 371.0 to 376.6 ps
at SS on placement wires), and the mean over all registers lies some 30
ps before them. Which registers pull the mean down (the free-running
branch, the SRAM taps or the clk_cfg side) has not been measured, and the
tree has not been changed for it yet.

ECO
---

``make eco``'s sessions ran on this database beside the sign-off run,
from sign-off's own parasitics (``signoff run --only parasitics``). Its
first session read the same figures as sign-off before repair::

   eco before: setup 5 endpoints below 0 ps, worst -6.7 ps
   eco before: hold 51 endpoints below 0 ps, worst -17.5 ps
   eco before: max slew 23, max capacitance 0
   eco repaired: setup 0 endpoints below 0 ps, worst none
   eco repaired: hold 0 endpoints below 0 ps, worst none
   eco repaired: max slew 5, max capacitance 0

The FF-only hold sessions of both modes found nothing to repair. The
sessions took 392, 136 and 127 s. The repaired figures are the
resizer's, with new nets timed without wires.

The routing session (``flow/eco_route.tcl``) stopped after 2,016 s, with
a peak of 46.1 GB, in the router's first pass::

   [ERROR DRT-1231] Pin u_coalesce.quad_line\[807\]$_DFF_P_/SE does not have access point

Whether the repair sessions changed that instance or a neighbour of it
was not examined. No ECO database was written, routed or signed off.
The session needs the wires of such pins' nets destroyed and the routing
run again; that has not been written.

Clock arrival by unit
---------------------

``scripts/arrival_by_unit.tcl`` on run 19's final database with sign-off's
SS parasitics (from the ECO's extraction, ``signoff run --only
parasitics``)::

   arrival: all 16662 registers, mean 346.7 ps
   arrival: g_lane[0]           656  mean  338.3  earliest  325.5  latest  358.6 ps
   arrival: g_lane[1]           656  mean  331.8  earliest  326.0  latest  348.2 ps
   arrival: u_addr             4261  mean  351.4  earliest  333.1  latest  382.2 ps
   arrival: u_coalesce         3380  mean  353.4  earliest  336.3  latest  412.1 ps
   arrival: u_data              592  mean  343.7  earliest  329.4  latest  393.6 ps
   arrival: u_l2_fill           514  mean  380.0  earliest  363.2  latest  404.8 ps
   arrival: u_queue            1090  mean  331.9  earliest  320.0  latest  350.6 ps
   arrival: u_stage            2787  mean  348.8  earliest  335.2  latest  389.5 ps
   arrival: u_tag              1497  mean  332.5  earliest  320.0  latest  355.4 ps

(the smaller units are left out here). The spread inside the coalescer
(336 to 412 ps) and the fill buffer's mean (380.0 ps, 33 ps after the
mean of all registers) are as large as the offset between branches, so
port skew needs the late leaves inside those branches found, not only
the branches moved.
