Run 01: first placement of the full block
=========================================

The first synthesis of the whole RTL (the units as of commit cb6e84a)
took the block through the flow's own stages to detailed placement. It
decided that the flow needed two changes and that four units needed
shorter paths.

Synthesis gave 119,122 cells, 22,224 um2 with the macros, of which
14,900 um2 are standard cells: about twice the plan's estimate of
7,000 um2. Global placement then ran for 52 minutes, nearly all of it in
the placer's timing-driven repair:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    113545

The repair resized flops, and every resized flop made the placer rebuild
the Steiner tree of ``scan_en``, which reaches all 14,000 scan flops. The
fix was to bar flops from resizing during placement and to buffer
``scan_en`` only at detailed placement. Global placement now takes nine
minutes (run 03).

Placed timing at the slow corner, with OCV, uncertainty and scan flops,
before any setup repair:

=====================================  ==========  =========
Endpoint group                         Worst (ps)  Endpoints
=====================================  ==========  =========
u_coalesce.out_lookups                 -258.5      4
u_coalesce.out_slot_line               -228.1      122
u_coalesce.quad_active                 -227.1      32
l2_fill_ready (output port)            -204.6      1
g_lane[*].u_lane.x_colour              -161.7      196
g_lane[*].u_lane.out_colour            -115.3      44
u_addr.entry                           -103.7      203
u_tag.lru                              -93.3       128
u_queue.head_row                       -87.1       246
=====================================  ==========  =========

WNS was -258.5 ps and TNS -209.1 ns, with 57% utilization and
25,014 um2 of placed cells. The coalescer's worst path runs through about
35 cells from its pass select registers to the lookup count. The lane's
x blend waits on weight bits that each drive about 128 loads.
``l2_fill_ready`` was combinational from the head row; the data unit now
registers it. The coalescer and the lanes went back for restructuring.

Not checked in this run: hold, the fast corner, congestion, and the
register-port paths at their real budgets beyond the SDC's.
