Run 21: ECO rounds with held wiring
===================================

Run 21 is run 20's final database taken through two more ECO rounds
(rounds 2 and 3 of ``make eco``), each timed on sign-off's extraction of
the database before it, and each routed with every wire that the round
did not touch held in place. It ran in run 19's build folder, where
round 1 is run 20's ECO, so every ``make`` call named the finished
databases before it with ``-o``:

- round 2's extraction and data sessions: the flow files of commit
  7ece47d less the slew mend and the third round (they were written while
  round 2 ran);
- round 2's routing session and GDS again with commit 19990d9, which puts
  the held nets' guides back in their own order (the first route had put
  them back reversed; both routes read 151 violations after the router's
  first pass and none after its second);
- round 3 with commit 0f55f62, after a first try that is described
  below.

Why run 20 lost its repairs
---------------------------

Run 20's ECO cleared setup on run 19's wires, and its routing session then
routed all 147,831 signal nets again from their guides, since the router
had stopped with DRT-1231 (a pin without an access point) at flops that
the ECO had not touched. Sign-off then read -40.7 ps. On run 20's own
extraction the worst path runs from ``u_addr.out_record[295]`` through
two repair buffers whose wires the full route had made long::

   place21956/Y (BUFx6f_ASAP7_75t_L)   36.5 fF  wire  63.8 ps  slew 193.2 ps at _172654_/B
   place20623/Y (BUFx6f_ASAP7_75t_L)   43.5 fF  wire 124.4 ps  slew 372.2 ps at _175470_/B
   slack -35.8 ps at u_coalesce.quad_set_odd[65] (func, SS, one session)

The router's source (``FlexDRWorker::initNet_term_helper``) shows when it
stops: in a worker that reads a net with wires, a pin joins the net where
a wire end of that net lies on it inside the worker's box, and the
router stops if none of that pin's access points lies inside the box. A
held wire is therefore safe only if the router never has to build its
pins.

Holding the wires
-----------------

The routing session (``flow/eco_route.tcl``, ``ECO_ROUTE_MODE=held``)
marks every net that kept its wires special for the session, so that the
router reads them as fixed shapes and routes only the nets without
wires. Four trials on run 20's final database found what that needs.
Each released the signal nets of the cells near ``place20623`` (the
fillers taken out, as the ECO does), held every other net, and routed on
8 threads:

======  ===================  ==========================================  ===================================
Trial   Released             Change                                      Result
======  ===================  ==========================================  ===================================
1       1,643 nets (16 um)   nets marked special                         DRT-0218 ``Guide is not connected
                                                                         to design`` on held nets, no route
2       1,643 nets (16 um)   held nets' guides kept aside and put back   routed to 0 violations, then a
                                                                         crash in ``dbITerm::setAccessPoint``
                                                                         as the router wrote its access
                                                                         points (12 min 51 s, 19.0 GB)
3       153 nets (4 um)      every pin's preferred access point          routed to 0 violations, no crash;
                             cleared first                               the sample of 11 held nets read
                                                                         back had no wire (7 min 13 s)
4       153 nets (4 um)      each held wire detached, a copy given to    routed to 0 violations; the router
                             the router, the original attached again     left none of the 150,404 held nets
                                                                         a wire, and the originals went back
                                                                         (7 min 9 s, 11.8 GB)
======  ===================  ==========================================  ===================================

On trial 4's database, the wire length of every net equals run 20's
except for 136 of the 153 released nets (a Python session comparing
``dbWire.getLength`` over all 150,557 nets with wires). Should the held
session fail, ``flow/eco_route.sh`` runs the full route of run 20 as its
second try.

Estimates between the data sessions
-----------------------------------

The resizer times the nets it changes without wires, so a repair that
buffers or resizes a long wire looks better than it is. The data ECO now
runs twice (``eco_1`` and ``eco_2``, both ``flow/eco.tcl``); each ends
with the global routes' estimate of the nets it rerouted
(``estimate_parasitics -global_routing -spef_file``, one file per
OpenSTA corner), and ``flow/spef_nets.py`` puts it into the extraction
that the next session reads. The hold sessions, now ``eco_3`` and
``eco_4``, read the file after ``eco_2``. The estimate leaves out some
rerouted nets (96 of 1,570 after round 2's ``eco_1``, each with guides);
those keep their extracted parasitics and are counted in the log.

Round 2
-------

Round 2 ran without the slew mend (below). Its clock ECO found no leaf to
move: 1,167 port registers, latest 24.4 ps after the mean on the
estimate. Its data sessions, on run 20's extraction:

===========  ===========================  =============================  =====================
Session      Setup at SS (before)         Hold (before)                  Slew pins (before, after)
===========  ===========================  =============================  =====================
``eco_1``    -40.7 ps, 16 endpoints       -0.7 ps, 1 (func, SS and FF)   44, 19
``eco_2``    none (on the estimate)       -17.9 ps, 1                    19, 18
``eco_3``    none                         none (func, FF)                2, 2
``eco_4``    none                         none (shift, FF)               2, 2
===========  ===========================  =============================  =====================

Each "after" count is the session's own, with the nets it changed timed
without wires. ``eco_1`` changed 780 cells and rerouted 1,570 nets, ``eco_2`` 588 cells
and 1,178 nets; the hold sessions changed nothing. ``eco_1`` read the same
setup, hold and slew figures as run 20's sign-off. The 18 slew pins that
``eco_2`` left lie on three nets: ``net20623`` (``place20623``, changed by
both sessions, 384.2 ps on the estimate) and the loads of two repair
buffers that the resizer did not touch, ``wire42866`` and ``wire42883``
(BUFx3, 9 and 14 loads, 361.5 and 349.4 ps on extracted wires).

The routing session held 149,151 nets and routed 2,773; the router's
first pass left 151 violations and its second none. The session took
16 min 39 s at a peak of 29.7 GB (run 20's full route: 1 h 33 min,
47.6 GB), and no held net came back from the router with a wire of its
own.

Slew mend
---------

Before ``repair_design``, each data session now gives every net with pins
over the slew limit, on the wires and estimates it reads, a driver of at
least twice the drive where the driver is a buffer or inverter, and
otherwise a BUFx6f at the centre of those pins (``eco_mend_slew``). On
round 2's ``eco_2`` database it made ``place20623`` a BUFx12f and
``wire42866`` and ``wire42883`` BUFx6f, and the session's count fell from
18 pins to 2 (a trial session, not written). Round 3 is the first round
with it. Commit 7ece47d also made ``make eco`` run three rounds; since
commit a129161 it runs one unless ``ECO_ROUNDS`` asks for more.

Round 3
-------

The first try of round 3 (commit 19990d9) read, in its clock ECO, the
latest port register 45.8 ps after the mean and the earliest 32.0 ps
before it, 3 registers over the limit, where round 2 had read 25.3 and
21.8 ps on the same clock wires (the held route kept them, and on round
2's extraction the fill buffer's registers arrive at 360.3 ps on average
against 347.3 ps for all registers, as on run 20). It then fed two leaves
anew and moved six registers, after which its own estimate read the
latest at 96.3 ps and 440 registers over; the try was stopped in its
first data session. The cause: the held routing session writes access
points only for the pins of the nets it routes, so after round 2 219,096
pins had none (18,918 of them clock pins, counted in a Python session on
the database), and the global routes' estimate places a pin at its access
point. Commit 0f55f62 runs pin access at the end of the held session and
at the start of the clock ECO wherever a pin lacks an access point, and
makes the clock ECO fail when its edit leaves the port registers further
from their mean than it found them. Run on round 2's database with its
pin access taken out (a scratch copy of the script), the check fails as
it should::

   Error: eco_clock_noaccess.tcl, 315 eco_clock: the edit leaves 440 port registers over 45.45 ps (before 3), latest 96.3 ps (before 45.8), earliest 33.7 ps before the mean (before 32.0)

With pin access run first, round 3's clock ECO read round 2's figures
again (latest 25.3 ps, earliest 21.8 ps, none over) and changed nothing.
Its data sessions, on round 2's extraction:

===========  ===========================  =============================  =====================
Session      Setup at SS (before)         Hold (before)                  Slew pins (before, after)
===========  ===========================  =============================  =====================
``eco_1``    none                         none (func, SS and FF)         16, 0
``eco_2``    none (on the estimate)       none                           0, 0
``eco_3``    none                         none (func, FF)                0, 0
``eco_4``    none                         none (shift, FF)               0, 0
===========  ===========================  =============================  =====================

So round 2's held route kept its repairs: on its own extraction setup
and hold had no miss, and 16 slew pins were left on the loads of
``wire42866`` and ``wire42883``. Round 3's slew mend made both BUFx6f;
``eco_1`` changed 66 cells (64 of them hold buffers) and rerouted 132 nets,
``eco_2`` one cell and two nets. The routing session held 151,855 nets and
routed 134; the router read 64 violations after its first pass and none
after its second.

Views, scripts and sign-off
---------------------------

``make views`` rebuilt the LEF and both Liberty files from round 3's
database (11 min 46 s), and they were committed (commit c5067cf) with the
pending list emptied, since the ECO targeted each of its rows. ``make
check``, ``scan-sim``, ``four-state`` and ``idle-power`` pass on the final
database: SLVT 15.6% of cells, staging box 12.1% of the core, placed
utilization 62.1%, 16 chains of 1,046 and 1,047 flops with 2 lockup
latches, idle power 5.8% of the steady 62.7 mW. ``make check-views``,
run beside and after the sign-off run on its extraction, passes: the
LEF's outline and pins equal the database's, both Liberty files hold
every port and arc, and the wrapper's 2,222 port slacks lie within 16 ps
of the block's at SS and FF (8 min 18 s).
``signoff run signoff/vtu.toml --record -j 8`` ran on that commit in run
19's build folder::

   SIGNOFF FAIL vtu (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, levels, faults, record

It took 54 min 53 s.

=============  ========  ==============================================
Check          Result    Figure
=============  ========  ==============================================
slack          PASS      worst setup +10.8 ps at SS (func), worst hold
                         +8.2 ps at FF (func and shift), on the
                         extraction of the database's own wires
electrical     PASS      no pin over its slew or capacitance limit
rebuilt        PASS      LEF and both Liberty files equal the rebuilt
                         ones
lvs            FAIL      1,136 shorts, such as ``_001282_`` to
                         ``_001284_`` to ``_001285_`` to ``_001286_``
                         (the ``u_addr.s1_exponent`` inputs)
routing        FAIL      35 of 38 rules: 11,572 short markers (5,212
                         on M2, 4,713 on M3), 1,560 end-of-line markers
                         on M2 and spacing markers, in
                         ``routing/violations.txt``
drc            FAIL      141 markers in 9 spacing rules (M2.S.6 65,
                         M3.S.6 34, M4.S.2 16, M5.S.2 10, V4 6, V5 5,
                         M6.S.2 2, V1.S.3 2, V6 1) in the 100 of 500
                         windows that the deck ran on, most of them at
                         x = 115 to 160 um, y = 67 to 99 um
=============  ========  ==============================================

The held route left shorts
--------------------------

The router reported no violation after either held route, yet the
layout has 1,136 shorts and spacing errors between wires. Of the 11,572
short markers of sign-off's routing check, 11,154 pair one net that round
2 or 3 rerouted (2,861 names in the sessions' lists) with one that it
held, 96 pair two rerouted nets and 322 name neither (a Python count over
``routing/violations.txt``). The four nets
of the first short group kept their wires through both rounds (their
wire lengths equal run 20's, and none is in either round's list of
rerouted nets), and run 20, with the same wires, passed LVS and DRC; so
the new metal that the held routes added runs into held wires. The
copies of the held wires that the router read equal the originals (the
wire decoder's opcodes of three such nets compared in a Python session),
so the router had the held shapes but did not keep its own wires clear
of them. That the router does not check its wires against a special
net's ordinary wires is the likely reason; it was not read in its source.
Which round left which shorts was not separated.

So run 21's timing figures stand on a layout with shorts, and its slack
and electrical passes do not close those items. The flow's default is
back to the full route (``flow/eco_route.sh``), the held route needs
``ECO_HELD_ROUTE=1``, and ``make eco`` runs one round unless
``ECO_ROUNDS`` asks for more. What the run does show: on its own
extraction, round 2's database (held wires, slew mend not yet in) had no
setup or hold miss and 16 slew pins on two nets, where run 20's full
route had turned a cleared setup into -40.7 ps; a route that keeps the
repaired wires closes timing here. The next step is to give the router
the held wires as special wires (boxes), as ``signoff help closing``
describes, and to check a trial route for shorts before a round uses it.

=====================  ==================  ==================  ==================
Figure                 Run 20              Run 21 round 2      Run 21 (round 3)
=====================  ==================  ==================  ==================
Setup at SS            -40.7 ps, 16 ends   no miss (ECO's      +10.8 ps
                                           session, SS+FF)
Hold at FF             -0.7 ps, 1 end      no miss             +8.2 ps
Slew pins at SS        44                  16                  0
LVS shorts             0                   not run             1,136
=====================  ==================  ==================  ==================
