Run 10: the coalescer's slot lines and the tag unit's ready
============================================================

Run 10 is the whole flow from synthesis to GDS on commit 4d07fe0, which
changes the two logic paths that run 09's sign-off found too deep, and
two flow settings that run 09 showed too thin.

Changes
-------

Run 09 missed setup at SS in three classes (``09_routed``). This run
changes the RTL at the cause of the first two:

- Coalescer, 31 endpoints, -65.2 ps. Each slot line was formed in the
  last cycle as a selected start plus a selected offset through a 34-bit
  adder, 20 cell levels from ``pass_select_base`` to ``out_slot_line``.
  The 32 candidate lines are now summed from the quad register into a
  register of their own (``quad_line``, 32 x 34 bits), which the
  quad's first pass reaches at the same edge, so a slot line is a
  one-hot select. The assertion ``slot_one_candidate`` checks in every
  bench run that a slot of a valid pass has one candidate or none.
- ``u_regs`` into ``u_addr``, 127 endpoints, -25.6 ps. The tag unit's
  ready carried ``walk_start``, decoded from ``vtu_regs``'s state, and
  the ready runs on through the coalescer into the enables of the address
  unit's output register. No pass can be offered while ``walk_start`` is
  high (the walk starts only once no quad is in flight, and no quad is
  taken until it ends), so the term is left out, and the assertion
  ``no_pass_at_walk_start`` checks that in every bench run.

The bench, coverage and mutants pass on this RTL with the same figures
and survivors as before (quad interval 2.00, hit latency 26; 28 of 30
and 19 of 20 mutants caught).

The flow repairs setup to 40 ps instead of 25, since run 09 lost 55 ps
to extraction on the coalescer's paths and its third class (``u_addr``
into the coalescer's first stage, repaired to 25 ps) ended at -6.0 ps.
The scan inputs' hold is repaired against a minimum input delay 15 ps
earlier than the SDC's (``flow/cts_post.tcl``): run 09's one hold miss
was ``scan_in[8]`` at -3.6 ps, and its other input ports ended 9 ps under
the flow's 15 ps margin, because the flow times both corners at once and
so takes another register as the port budgets' reference than sign-off.

The candidate line register costs area. Synthesis gives 132,935 cells
and 24,495 um2 against run 09's 124,792 cells, 1,166 um2 more (316 um2
of it the 1,088 flops). On the outline fixed at RTL freeze the netlist
now fills 57.3% of the core at synthesis, where run 09's filled 54.5%.
The die stays at 47,128 um2, as the plan fixes it, and ``make check``
now holds the core to that outline and reports the utilization beside
the 54% it was sized for.

Tree and global route
---------------------

=====================================  ================  ================
Figure                                 Run 08            Run 10
=====================================  ================  ================
Setup after the tree, flow (both       -9.2 ps           +5.5 ps
corners), margin                       (25 ps)           (40 ps)
Hold buffers from the tree's repair    11,694            12,878
Setup at global route, flow            -8.2 ps           +32.1 ps
Overflow at global route               0                 0
=====================================  ================  ================

``make mode-timing`` on the global-route database, one corner a session
(sign-off's way of timing), both modes:

::

   mode timing: vtu_func SS, propagated clocks, global-route wires: setup 12.9 ps, hold 32.6 ps
   mode timing: vtu_func FF, propagated clocks, global-route wires: setup 191.8 ps, hold 10.5 ps
   mode timing: vtu_shift SS, propagated clocks, global-route wires: setup 4365.7 ps, hold 36.6 ps
   mode timing: vtu_shift FF, propagated clocks, global-route wires: setup 4581.5 ps, hold 13.3 ps

Run 08, the global route that run 09 routed, read -10.0 ps of setup and
-1.6 ps of hold there. The coalescer's and ``u_regs``'s classes are gone
from the worst paths. The worst setup path is now an L2 fill input,
``l2_fill_data[11]`` into ``u_l2_fill.fill_line[11]``, with five hold
buffers in it (about 210 ps at SS) that the fast corner asks for; the
next is ``u_queue.tail_valid`` into ``u_queue.head_need[29]`` at 20.3
ps. The setup margin of 40 ps was reached on every endpoint but 13 in
the flow's own timing, and on one corner at a time the worst is 12.9 ps,
so this run went to detailed routing with less margin than run 09 lost
on its worst class.

Detailed routing
----------------

The router did not converge on this global route. Its violations after
each pass, against run 09's on run 08's global route:

=====  ==========  ==========
Pass   Run 09      Run 10
=====  ==========  ==========
1      64,306      97,605
2      13,771      42,319
3      10,296      41,072
4      1,034       26,385
5      478         24,117
=====  ==========  ==========

Each pass took 30 to 40 minutes on 10 threads, and the router peaked at
47.8 GB, past the machine's memory into swap. After the second pass the
wires measured 1,100,506 um, where run 09's whole route ended at 923,491
um. The violations were end-of-line keep-outs, shorts and end-of-line
spacing on M2 to M4. The session's machine was shut down during the
fifth pass, so the run ends there with no routed database.

The route guides on M2 to M4, summed in 10 um tiles, were about a
quarter denser than run 08's in a band across the middle of the core
(y from 90 to 110 um, x from 100 to 200 um; the densest tile 45.5
against 39.3 in the measure used then), and new demand stood in the
north-east (x from 190 to 230 um, y from 140 to 160 um) where run 08's
guides had none. That band holds the coalescer, whose 1,088 candidate
line flops each fan out to the eight slot selects: the logic that this
run added.

Conclusion
----------

The RTL change removed the coalescer's and ``u_regs``'s setup classes at
global route (+12.9 ps one corner at a time, +32.1 ps in the flow), but
the placement that the flow gives it does not route. Global placement ran
at a target density of 0.60, barely above the 57% that the netlist fills,
so the placer spread every region alike, and global routing counted every
track of M2 to M7 as free, so its "overflow 0" did not show that the band
was full. Runs 11 to 15 (``11_routability``) take that up.
