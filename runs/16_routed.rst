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
from ``build/vtu/logs/5_2_route.tmp.log``:

=====  ==========  ==========  ==========
Pass   Run 09      Run 10      Run 16
=====  ==========  ==========  ==========
1      64,306      97,605      60,827
2      13,771      42,319      13,697
3      10,296      41,072      12,009
=====  ==========  ==========  ==========

The passes took 45, 66 and 46 minutes, with the router at 47.8 GB at
its peak, at the edge of the machine's 47 GB of memory and
into swap. Run 16 follows close to run 09's course, which reached no violations
after 26 passes, where run 10, on the same netlist without the reserve,
kept two thirds of its first pass's violations after its second.

The run was stopped in its fourth pass, at 12,009 violations, so that
this record could be written within the session; it wrote no routed
database. Its global-route database (``build/vtu/5_1_grt.odb``) is the
starting point of the next route.

Next
----

- Route run 16 again from its global-route database to the end (about
  three hours on this machine), then ``make gds``, and sign it off as
  recorded (``signoff run signoff/vtu.toml --record``).
- Then the routed ECO (``make eco``) for the setup and hold that remain:
  the flow's global-route figures leave setup at -2.4 ps against a 40 ps
  margin and hold at -11.4 ps (both corners together) on
  ``u_data.read_done[3]``'s scan input, with the hold repair stopped at
  its bound.
- The stalled hold endpoint: on run 16's global-route database, timed at
  SS alone with the global-route parasitics in a separate OpenSTA session
  (not the flow's two corners, so its slacks are not the flow's), the
  path from ``u_queue.buffer_row[0][235]`` to ``u_data.read_done[3]``'s
  scan input leaves the queue branch's leaf buffer at 330.9 ps and is
  captured at 467.7 ps on the data branch's ``clkbuf_leaf_31_clk_data``,
  whose buffer alone takes 108.2 ps behind ``clkbuf_4_10__f_clk_data``
  (12 loads, 67.2 fF). At SS the path holds by 68.9 ps; the flow's -11.4 ps
  is from its two corners together. The tree's long parent-to-load wires
  have not been examined further: on run 10's tree database the longest,
  in Manhattan distance between cell origins, measure 108 um
  (``clkbuf_4_13_0_clk_tagq``) and 91 um (``clkbuf_3_7_0_clk_data``),
  from a scratch script that is not committed.
