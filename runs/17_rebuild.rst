Run 17: the flow rebuilt to the tree, and the fill inputs timed one corner a session
=====================================================================================

Run 17 rebuilds the RTL and flow of commit 20cb226 from committed files on
an empty build folder (``make cts``), as far as the clock tree. The
global-route stage was started with the changed repair of
``flow/grt_pre.tcl`` (below) and stopped before its repair began, so it
gave no figures and wrote no database.

The tree repeats run 10
-----------------------

From ``build/vtu/logs/4_1_cts.log`` and ``stage_times.txt``:

======================================  ==============  ==============
Figure                                  Run 10          Run 17
======================================  ==============  ==============
Setup after the tree, flow (both        +5.5 ps         +5.5 ps
corners, 40 ps margin)
Hold after the tree, flow               --              +15.0 ps
Hold buffers from the tree's repair     12,878          12,878
======================================  ==============  ==============

Synthesis took 376 s, scan to detailed placement 562 s and the tree stage
1,008 s on 8 threads (the tree on 10). The four gated branches came out
with means of 376.0 to 383.5 ps at SS, and the SRAM taps within 7.1 ps of
their 353.7 ps target. So the flow repeats on a new machine: the tree
database equals run 10's in its figures.

The fill inputs, one corner a session
-------------------------------------

``make mode-timing MODE_DB=build/vtu/4_cts.odb`` times the tree database
one corner a session, as sign-off does, on placement wires::

   mode timing: vtu_func SS, propagated clocks, placement wires: setup -49.2 ps, TNS -62.7 ps, hold 23.6 ps, 0 pins over their slew limit
   mode timing: vtu_func FF, propagated clocks, placement wires: setup 169.5 ps, TNS 0.0 ps, hold 10.3 ps, 0 pins over their slew limit
   mode timing: vtu_shift SS, propagated clocks, placement wires: setup 4385.4 ps, TNS 0.0 ps, hold 36.8 ps, 0 pins over their slew limit
   mode timing: vtu_shift FF, propagated clocks, placement wires: setup 4600.0 ps, TNS 0.0 ps, hold 14.9 ps, 0 pins over their slew limit

The two endpoints that miss at SS are ``l2_fill_data`` inputs::

   u_l2_fill.fill_line[76]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1188.1 1237.2  -49.2 (VIOLATED)
   u_l2_fill.fill_line[70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1193.8 1207.4  -13.5 (VIOLATED)

The flow's own repair, with SS and FF loaded in one session, read +5.5 ps
on the same database. Port budgets count from a reference register near
the mean clock arrival (``at_mean_arrival``), and with both corners loaded
that reference is another register than with one (as
``flow/cts_post.tcl`` already notes for the scan inputs). So the fill
input class, the worst of run 16's sign-off (-323.7 ps after five hold
buffers), is a miss before any wire or hold buffer that the flow's repair
does not see. Its fix belongs where the budget is read: repair the port
paths in a session with one corner loaded, or give the flow's session the
reference that sign-off's slow corner gives. Neither has run yet.

The global-route repair, changed and not yet run
------------------------------------------------

``flow/grt_pre.tcl`` now repairs hold after global routing to 5 ps
instead of HOLD_SLACK_MARGIN's 15 ps, and then legalizes the changed cells,
routes their nets again, prints the estimate's figures, and repairs slew,
capacitance and setup a second time on the legalized placement. The
reasons are run 16's (``runs/16_routed.rst``): the repair's -2.4 ps was
read before legalization, and the worst slews ended long two-pin nets of
repair buffers. Whether legalization moved those cells far has not been
measured; the stage's new ``grt figures`` lines will show it.

Correction (run 18)
-------------------

The reference register does not explain the fill-input miss: on run 18's
tree the registers that the slow and fast sessions choose differ from the
one chosen with both corners loaded by under 2.5 ps at SS. The flow's
+5.5 ps was read after legalization without new parasitics, and the hold
buffers of the fill input had been legalized far from where the repair
put them (``runs/18_legalization.rst``).
