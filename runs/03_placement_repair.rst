Run 03: setup repair at placement
=================================

Between runs 01 and 03 the lanes moved to a carry-save blend, the
coalescer reached its tested form, ``l2_fill_ready`` became a register,
and the flow stopped resizing flops during global placement. Run 03 is a
rebuild of commit 7c63c47 from an empty build folder with ``make place``.

Without setup repair the same RTL and flow placed at WNS -106.3 ps and
TNS -19.9 ns, with 1,158 failing endpoints: 503 in the coalescer (worst
-106 ps), 775 in the address unit (-32 ps), 156 in the two lanes (-53 ps)
and 20 in the queue (-24 ps). Each is logic depth that the RTL owns, but
none was beyond the reach of sizing and threshold swaps, so the
placement stage now runs ``repair_timing -setup`` after ``repair_design``
and before legalization:

.. code-block:: text

   [INFO RSZ-0094] Found 1158 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 37 buffers.
   [INFO RSZ-0051] Resized 178 instances: 40 up, 0 up match, 0 down, 138 VT
   worst slack max -6.6
   tns max -57.0

=========================  =================  ===============
Figure                     Before repair      Run 03
=========================  =================  ===============
WNS                        -106.3 ps          -6.6 ps
TNS                        -19.9 ns           -57 ps
Placed cells               120,148            120,182
Placed cell area           15,659 um2         15,664 um2
SLVT share                 10.6%              10.7%
Stage time                 293 s              370 s
=========================  =================  ===============

The result is within the 45 ps (5% of the period) that the placement
target allows. The remaining misses are coalescer and lane paths; both
units are being restructured, and the margin will be needed once the
clock tree and real wires come in. The floorplan check passes on this
database (utilization 54.0% at synthesis, core 234.5 x 180.4 um, staging
box 8.8% of the core, every pin on its edge), and the early sign-off run
passes its constraint checks in both modes.

Stage times (one run of 8 threads on a shared machine): synthesis 732 s,
grid 152 s, global placement 490 s, detailed placement with repair 370 s.
Not checked: hold, the fast corner, congestion, and the clock gates'
enable timing with a real tree.
