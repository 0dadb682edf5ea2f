Run 22: held wires as special boxes
===================================

Run 22 is run 20's final database taken through ECO round 2 again, with a
routing session that gives the router the held wires as special wires
(boxes) and checks the result for shorts. It ran in run 19's build folder
(run 21's round 2 folder kept aside as ``eco2_run21``), where round 1 is
run 20's ECO, so the ``make`` calls named run 20's databases with ``-o``.
The data sessions ran with commit 3d67e20 (the clock ECO with 9868e35,
whose scripts differ only in the slew mend that it does not call); the
routing sessions are described below.

Why run 21's route left shorts
------------------------------

The router's reader (``io::Parser::updateNetRouting`` in OpenROAD's
``drt``, read in its source) takes a special net's special wiring
(``getSWires``) alone, and routes only ordinary nets. Run 21 marked the
held nets special but gave them their ordinary wire, so the router had
no shape of them, and its new wires ran into them.
It reads a special box as a path segment along its long side, with its
short side as the width, and truncates its ends unless the box's shape
type is NONE.

The held session (``flow/eco_route.tcl``, ``ECO_ROUTE_MODE=held``) now
gives each held net a special wire with one box a segment (as the wire
path iterator draws it), one via box a via and one box a patch. The path
iterator leaves out the patches (the router's ``RECT`` entries), so
``flow/wire_shapes.py patches`` reads them from the block's DEF. Boxes
are of shape type STRIPE, so that the router keeps them as drawn. A box
odd in both sides, which the reader rejects, gains a unit.

The check for shorts
--------------------

``flow/wire_shorts.tcl`` writes every signal net's segments and vias,
and ``flow/wire_shapes.py shorts`` compares each shape of the nets that
the session routed with every shape of every other net on the same
layer (vias expanded from their definitions' boxes, patches from the
DEF); two that overlap or touch are a short, and the session fails. Pins
and spacing are not checked. Run on its own:

- run 21's round 2 database (``eco2_run21/6_1_fill.odb``), with the
  2,773 nets that its held route routed: 36,279 overlapping pairs of
  shapes between 9,621 pairs of nets, exit status 1 (33 s);
- run 20's database, which passed LVS, with every one of its 150,557
  signal nets as routed: 6,860,667 shapes, no pair (212 s).

``flow/tests/test_wire_shapes.py`` (in ``make test`` and CI) runs both
commands on small inputs: a patch line with ``TAPER``, one it cannot
read (exit status 2), no short, a short on a segment, on a via's box and
on a patch, and a routed net without shapes (exit status 2).

Trial on run 21's round 2 database
----------------------------------

The held session with special boxes on run 21's round 2 database before
its route (``eco2_run21/eco_4.odb``), 8 threads: 149,151 nets held as
3,354,796 boxes, 2,773 routed. The router read 2,131 violations after its
first pass, 153 from its 13th, and ended its 30th with 194 (51 min,
40.8 GB). The check found 338 overlapping pairs of shapes between 124
pairs of nets, the same pairs as the router's 124 short markers (sets
compared in a Python session):

=======================  =====  ===============================================
Router's marker          Count  Nets
=======================  =====  ===============================================
Short, M2                  124  a held and a routed net
End-of-line keep-out, M2    45  a held and a routed net
Metal spacing, M2 and M3    18  a held and a routed net
End-of-line spacing, M2      7  a held and a routed net
=======================  =====  ===============================================

The shorts lie at cells that the ECO had added or resized (for one,
``net42888``, whose driver the slew mend had made a BUFx4f): a held M2
wire ran over or beside such a cell, and the router found no way into
its pins. The session therefore also releases every held net whose
M1, V1 or M2 wire lies over such a cell, or within two M2 tracks of its
sides, and has no pin on it (a cell counts as changed when none of its
signal pins has a wire). Applied to the same database before routing,
the rule took 120 of the 121 held nets in the shorts, and 185 of the 194
markers named one of the nets it took (a scratch run of the session's
first part, without the two-track sides; the 121st net ended 1 nm short
of a resized driver's side).

Round 2
-------

Round 2's clock ECO ran pin access first (1,849 pins had no access
point) and moved nothing. Its data sessions, on run 20's extraction:

===========  ===========================  =============================  =====================
Session      Setup at SS (before)         Hold (before)                  Slew pins (before, after)
===========  ===========================  =============================  =====================
``eco_1``    -40.7 ps, 16 endpoints       -0.7 ps, 1 (func, SS and FF)   44, 3
``eco_2``    none (on the estimate)       none                           3, 0
``eco_3``    none                         none (func, FF)                0, 0
``eco_4``    none                         none (shift, FF)               0, 0
===========  ===========================  =============================  =====================

``eco_1`` changed 783 cells and rerouted 1,574 nets (its slew mend made
five drivers stronger and added one buffer), ``eco_2`` 588 cells and
1,176 nets. The first try of ``eco_1`` stopped in the slew mend with
``invalid command name "NULL"``: it looked the driver up by the timer's
name of the instance, which for one driver was not the database's. It
takes the timer's instance now (commit 3d67e20).

Round 2's routing sessions
--------------------------

All on 8 threads.

1. One held session with the release rule (commit 0e6c41e,
   started by ``make``): 1,401 cells added, resized or moved, 3,136 held
   nets over them released, 146,010 held as 3,077,623 boxes, 5,911 nets
   routed. Violations after each of the router's passes: 16,070, 3,995,
   3,115, 942, 399, 260, 180, 128, 100, 83, 69, 64 and 64 from the 12th
   pass on. It was stopped there: held wires do not move, so the passes
   left could not clear the violations between held and routed nets.
2. The same with ``-droute_end_iter 15`` (commit ebe6d94): the same
   figures to the 13th pass, then 29, 27 and 25 in the last three passes,
   all in one area of 21 by 6 um
   at x = 119 to 140 um, y = 93 to 99 um (14 shorts, 6 end-of-line
   keep-out, 3 metal spacing, 2 end-of-line spacing markers, naming 34
   nets). The session then released the held nets in them and ran
   ``detailed_route`` again in the same session, which stopped with
   DRT-0053 (``updateGCWorker cannot find frNet in DRWorker``), and
   ``flow/eco_route.sh`` went on to the full route, which was stopped.
3. A session that leaves violations now writes the block so far and the
   nets and boxes of its violations, and exits with status 3; the next
   held session starts from that block (``flow/eco_route.sh``, three held
   sessions at most). The first session of commit 12990fd repeated
   item 2's figures (57 min 11 s, 45.7 GB) and wrote the block with 25
   violations. Its second session, which released the 34 nets named
   alone, read 1,455 violations after its first pass and 90 after its
   15th, and was stopped.
4. Commit 105efae also releases every signal wire within 3 um of the
   last session's violations. Its second session, started by hand from
   item 3's block with the files that item 3's first session wrote (its
   window list written again from that session's report by the same
   reading), released the 34 named nets and 1,692 more near them, and
   123 more over the 897 cells now without wires.
   The router read 14,654 violations after its first pass, then 8,957,
   8,358, 4,224, 3,056, 2,519, 2,289 and 1,982 after its eighth, at
   17:19; the record was written then, and the session was stopped
   before it ended. The released nets are routed from the guides that
   they had (the global route's of run 19 or the ECO's), which do not
   know the new cells or the congestion round them.

Where run 22 stands
-------------------

- With the held wires as special boxes, the router sees them: on the
  trial it reported every conflict, and the short check agreed with its
  short markers pair for pair. Run 21's failure mode (shorts that the
  router does not report) is closed by the boxes, and the check guards
  it.
- The router cannot clear a violation against a held wire. Releasing the
  held wires over new and resized cells took round 2 from the trial's 194
  violations to 25 in one area of 21 by 6 um. Neither way of releasing
  more held wires in a later session got below that: naming the nets in
  the violations gave 90, and adding every wire within 3 um gave 1,982
  after eight passes.
- So round 2 has no routed database, and no extraction, sign-off or
  views were made from it. The last recorded sign-off is still run 21's
  (SIGNOFF FAIL on routing, DRC and LVS), and the last short-free one is
  run 20's. ``ECO_HELD_ROUTE`` stays off by default.
- Next: give the nets that a later session releases new guides by an
  incremental global route (``global_route -start_incremental`` before
  the wires are destroyed, ``-end_incremental`` after), as the ECO's data
  sessions do, so that they avoid the area that stopped the session
  before; and try the first session at 30 passes with the release rule
  run to its end (with 15, its last three passes took 64 violations to
  25; the 30-pass session was stopped at its 13th). Each try costs about
  an hour on this machine (57 min for the first session).
