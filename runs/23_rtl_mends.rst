Run 23: weight-0 taps and the register-port race, routed and signed off
=======================================================================

Run 23 is the RTL of commit 6a828dc, which mends two faults, taken from an
empty build folder to GDS with ``make gds`` (``NUM_CORES`` 8,
``BACKEND_CORES`` 10, the Makefile's defaults) and signed off as routed
with ``signoff run signoff/vtu.toml --record -j 8``. The views were built
from its database first (``make -j 3 views``). No ECO was run on it.

The two faults
--------------

Rate. A quad within the throughput condition whose taps of weight 0 lie
in another word ran slower than one every two cycles. The pass's word
need (``need`` in ``vtu_tapdec``) held every tap that the tap codes
place, whatever its weight. Along a weight-0 x axis at a brick's last
texel, code 3 puts the second x tap at the brick's first texel, in the
other word of the line, and a weight-0 z axis still read the plane of the
other parity. The lanes multiplied those texels by 0. The need now leaves
out the second x tap when ``frac_x`` is 0 and the second z plane when
``frac_z`` is 0 (``vtu_queue`` passes the row's ``frac`` to the decoder).

The ``directed`` test now ends with two windows of 300 back-to-back
quads on a clamped 16 x 8 x 8 texture with every line resident, and the
bench fails a window slower than 2.0 cycles a quad. On the RTL before the
change the run failed on latency first::

   BENCH FAIL hit latency 29 cycles on response 650 exceeds 28 (at 7603.331 ns)

and with the latency limit lifted in a scratch copy of the bench::

   FIGURE quad_interval 4.00
   BENCH FAIL 4.00 cycles a quad in the steady window, over 2.0 (at 8683.450 ns)

After the change both windows read 2.00 and the worst latency is 26.

Register port. The core reset clears ``u_ready_sync`` at any point of the
``clk_cfg`` cycle, and its output was a term of ``finish``, which drove
the fall of ``request``, the rise of ``cfg_ack`` and the load of
``cfg_rdata``. A reset just before the edge that ends an access could
leave ``request`` and ``cfg_ack`` both high, so the old access was done
again after the walk and the next access was acknowledged without being
done. Now ``finish`` reaches ``cfg_ack`` alone, ``request`` falls on
``cfg_ack``, and ``cfg_rdata`` loads while the request is up and the
synchronized acknowledge is high. The request falls one ``clk_cfg`` edge
later than before. No other flop of one domain takes a reset of the
other: ``u_ready_sync`` is the only synchronizer cleared across domains.

``tb/cfg_reset_race_tb.sv`` (``make unit``) asserts the core reset just
after the ``clk_cfg`` edge at which ``finish`` is high, with one flop
forced to keep its value at that edge. With the old port and ``request``
forced::

   ERROR read 108 gave 00000000, expected 00000005 (at 476.700 ns)
   ERROR read 104 gave 00000022, expected 00000000 (at 508.700 ns)
   FAIL cfg_reset_race_tb: 2 errors

With the new port all three cases pass.

The mutant draw is unchanged: 28 of 30 and 19 of 20 caught, the same
three survivors. Coverage is 99.6% of lines and 99.2% of branches.

Flow
----

================  ==========  ============================================
Stage             Time        Result
================  ==========  ============================================
synthesis         376 s       133,239 cells
grid              71 s
global placement  242 s
stitching         56 s        16 chains of 1,046 and 1,047 flops
detail placement  230 s
tree              17 min 35   13,115 hold buffers; setup +12.4 ps, hold
                              +5.4 ps (the flow's, both corners)
global route      31 min 2    after the second repair: setup +30.8 ps,
                              hold -13.5 ps, no slew miss
detailed route    1 h 21 min  58,467 violations after the first pass, 0
                              at the end; peak 48.9 GB (swap in use)
final report      6 min
================  ==========  ============================================

Sign-off
--------

The whole run took 58 minutes (``-j 8``)::

   SIGNOFF FAIL vtu (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, levels, faults, record

The pending list was empty for the run, so the verdict is FAIL rather than
OPEN; it holds the three open items again afterwards. LVS, DRC, routing
(no short, no open, 0 rule violations), clocks, the RTL and netlist
comparisons, gate-level simulation, IR drop, power, crossings and the
goals pass, as do the views' rebuilt check.

The failing items::

   fail setup/func/SS: -0.006591 ns (at least 0), u_coalesce.quad_offset_z[217]$_SDFFCE_PP0P_/QN to u_coalesce.quad_line[982]$_DFF_P_/D; 1 of 34447 endpoints miss, by 0.006591 ns in all
   fail hold/func/TT: -0.009353 ns (at least 0), u_tag.miss_incr[0]$_SDFF_PN0_/QN to u_addr.s3_clamp[0]$_DFF_P_/SI; 2 of 34439 endpoints miss, by 0.01478 ns in all
   fail hold/func/FF: -0.015852 ns (at least 0), u_tag.miss_incr[0]$_SDFF_PN0_/QN to u_addr.s3_clamp[0]$_DFF_P_/SI; 5 of 34439 endpoints miss, by 0.03083 ns in all
   fail slew/func/SS: 69 pins over; worst u_stage/_37781_/B2 0.3468 ns (at most 0.32), u_stage/_32832_/B2 0.3467 ns (at most 0.32)
   fail slew/func/TT: 39 pins over; worst u_stage/_37781_/B2 0.3321 ns (at most 0.32), u_stage/_32832_/B2 0.3319 ns (at most 0.32)
   fail slew/func/FF: 67 pins over; worst _191878_/A 0.3425 ns (at most 0.32), _187011_/A1 0.3419 ns (at most 0.32)

The shift mode gives the same hold and slew items.

The setup miss is one coalescer path, ``u_coalesce.quad_offset_z[217]``
to ``u_coalesce.quad_line[982]`` (-6.6 ps at SS). The hold misses are
five endpoints at FF: the scan input ``u_addr.s3_clamp[0]/SI`` from
``u_tag.miss_incr[0]`` (-15.9 ps), ``u_addr.slot1[248]`` from a lane
register (-9.0 ps), the queue macro's input from
``u_queue.tail_row[207]`` (-3.8 ps), and two under 2 ps. The global
route's +30.8 ps of setup became -6.6 ps on the extracted wires, and its
-13.5 ps of hold -15.9 ps. The worst slew misses at SS and TT are inputs
of cells in ``u_stage`` (346.8 ps against 320 ps at SS); the worst at FF
are inputs of cells outside the named units.

Against run 20, the last signed-off layout without shorts (run 19's
RTL, routed block and its ECO):

======================  =====================  =====================
Item                    Run 20                 Run 23
======================  =====================  =====================
Setup at SS             -40.7 ps, 16 ends      -6.6 ps, 1 end
Hold                    -0.7 ps at FF, 1 end   -15.9 ps at FF, 5 ends
Slew, SS                44 pins                69 pins
Port skew at SS         24.9 ps                42.5 ps (limit 45.5)
LVS, DRC, routing       pass                   pass
======================  =====================  =====================

Project scripts on run 23's final database: ``make check`` passes (61.8%
placed utilization, SLVT 15.0% of cells, staging box 12.2% of the core),
``make scan-sim`` passes (16 chains, 16,738 scan flops, 2 lockup
latches), ``make four-state`` passes, and ``make idle-power`` passes
with 3.944 mW idle against 63.078 mW steady (6.3%). ``make check-views``
passes. The first ``make idle-power`` stopped in OpenSTA's ``read_vcd``
with "stoll": the bench's new real localparam had moved Verilator's
identifier codes so that the value change ``r1.37 ##.`` began its code
with '#', which the reader takes for a timestamp. Cut-down traces showed
it (the trace read to the line before, and failed on ``r1 ##.`` but not
on ``r1.5 %#.``), and ``scripts/vcd_ids.py`` now renames such codes
before the power sessions read the traces (commit af00220).

What was not done
-----------------

The ECO of runs 20 to 22 (clock leaves of late port registers, slew,
setup and hold repair, and its routing sessions) was not run on run 23.
Its scripts stay in ``flow/`` and run at commit 50bf916. Nothing was done
about the setup, hold and slew misses above.
