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
