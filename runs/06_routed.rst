Run 06: wider gap under the banks, earlier SRAM clocks
======================================================

Run 06 is commit a4a795a (with the bench and sign-off entries of commit
cd44131, which touch no stage), built by ``make gds`` from the
macro stage on, in one build folder. It changes two things against run 05
and keeps the rest.

Floorplan
---------

Run 05's router was left with its violations in the ten microns between
the bottom of the data banks and the top of the staging fence. The fence
now holds the staging file at 55% rather than 70% (74.7 um square rather
than 66.2), and its top edge is 20 um below the banks rather than 10:

.. code-block:: text

   region: 25841 staging cells, 3067 um2, fenced in 74.7 x 74.7 um

The floorplan and scan check passes on the placed database (staging box
12.2% of the core, SLVT 11.1%, 16 chains of 932 and 933 flops). Placed
timing is close to run 05's (WNS -19.6 ps against -13.3, TNS -96 ps
against -99).

SRAM clocks
-----------

``flow/cts_sram.tcl`` removes buffers from the head of each delay chain
that feeds only SRAMs, upper chains first, until the SRAMs below it sit
25 ps before the gated flops' mean at the slow corner:

.. code-block:: text

   sram clocks: 13869 gated flops, SRAM target 494.2 ps
   sram clocks: chain of 14 at depth 2 from delaybuf_27_clk_core, 5 SRAMs -3.2 ps late, 17.3 ps a buffer, 0 removed
   sram clocks: chain of 14 at depth 3 from delaybuf_5_clk_core, 4 SRAMs 40.7 ps late, 18.2 ps a buffer, 2 removed
   sram clocks: chain of 6 at depth 17 from delaybuf_21_clk_core, 1 SRAMs 25.7 ps late, 19.9 ps a buffer, 1 removed
   sram clocks: chain of 1 at depth 18 from delaybuf_20_clk_core, 3 SRAMs -5.9 ps late, 37.5 ps a buffer, 0 removed
   sram clocks: chain of 1 at depth 18 from delaybuf_4_clk_core, 2 SRAMs 48.5 ps late, 49.3 ps a buffer, 1 removed

The SRAMs then sat between 448 and 507 ps against the gated flops' 517
to 524 ps (placement estimate). Hold at the banks' inputs improved: the
repair after the tree ended at -38.9 ps (run 05: -41.4) and the one after
global routing at -6.2 ps at FF on bank 0's ``we_in`` (run 05: -23.2).

The trim overshoots for port skew, though. Sign-off holds every register
on a port path, SRAMs included, within 5% of the period (45.5 ps) of
their mean arrival, and bank 3 at 448 ps is 90 ps before the L2 group's
mean. The port-skew script on the global-route estimate:

.. code-block:: text

   FAIL shd_*   slow  588 registers, mean arrival 542.8 ps, furthest 46.7 ps from it (limit 45.5, global-route estimate)
   FAIL l2_*    slow   67 registers, mean arrival 539.7 ps, furthest 83.1 ps from it (limit 45.5, global-route estimate)
   FAIL l2_*    fast   67 registers, mean arrival 326.6 ps, furthest 45.9 ps from it (limit 45.5, global-route estimate)

So the banks have to be clocked at the port registers' mean, each within
a few picoseconds, and their hold met with delay on their inputs. The
chain trim moves every SRAM below a chain together and cannot set one
apart, so the next tree is to give each SRAM its own tap.

Setup
-----

The repair after the tree ended at -36.8 ps and the one after global
routing at -46.2 ps, all on ``l2_req_ready`` into ``u_tag.l2_req_addr``
(40 endpoints left). The path has 500 ps of input budget, 27 ps of
uncertainty and 32 ps of setup. The input counts from the reference
pin's late arrival (517 ps) and is captured at the flop's early arrival
(455 ps), with no common path credited, which costs another 62 ps. That
leaves about 290 ps, and the path spends 331:

.. code-block:: text

   1042.4 v l2_req_ready (in)                 pin at x = 3.6, y = 190.7 um
   1067.0 v input558/Y (BUFx12f)              x = 47.0, y = 188.2
   1094.7 v _159492_/Y (OA21x2)               x = 47.3, y = 175.2
   1165.8 v place24831/Y (BUFx12f)            x = 47.1, y = 125.6
   1313.2 v _159761_/Y (OA211x2)              x = 40.7, y = 109.9
   1348.3 ^ u_tag.l2_req_addr[20]/D           flops at x = 38 to 65, y = 175 to 180
   -42.9   slack (placement estimate after the tree)

The request address flops sit near the pin, but the select logic that
``l2_req_ready`` enters early is placed 65 um further south, next to the
tag pipeline's miss candidates, so the ready signal goes down and comes
back up. The fix is in the RTL: form the next request address from
registers only and let ``l2_req_ready`` drive just the final load enable.

Detailed routing
----------------

With the wider gap the router converged, on 12 threads with a peak of
46 GB:

=========  ==========  ==========
Pass       Violations  Minutes
=========  ==========  ==========
0          67,613      28
1          15,023      29
2          12,007      22
3          1,639       11
4          576         3
5          358         2
6          167         2
7          122         1
8          88          1
13         0           --
=========  ==========  ==========

After pass 5 the 358 markers left lay in two places: 266 in the 25 um
tile at the west edge where the shader response pins start (x = 0 to 25,
y = 25 to 50 um), and 88 beside bank 2's channel (x = 150 to 175, y = 75
to 125 um). None lay in the strip under the banks. The check for
antennas found no violation, so the router did not run again, and fill
and the GDS followed, about two hours after the global-route database.

The routed database has 146,952 cells (170,101 filler cells aside), a
placed utilization of 57.9%, an SLVT share of 11.3% and a staging box of
12.4% of the core, and the floorplan and scan check passes on it.

Sign-off
--------

``signoff run signoff/vtu.toml --record -j 6`` ran on the final database
and GDS of run 06 in both modes. It took about an hour, most of it in
the DRC deck (100 windows), the RTL comparison and the constraint audit.

==============  ======  ==========================================================
Check           Result  Figure or cause
==============  ======  ==========================================================
gatesim         pass    8 tests from three random starts and all ones, on the
                        synthesized and the final netlist
equiv           pass    every output, register, clock, reset and macro input
rtl             fail    1,575 of 15,268 registers not proved (below)
routing, drc    pass    DRC on 100 of the die's 500 windows, as sign-off draws them
lvs             pass    metal traced to the cell pins (the kit has no LVS deck)
power           pass    SRAM power from the limits file's figures
ir              fail    4.0% on VDD and 3.9% on VSS, worst at the tag macros
slack           fail    setup -103.4 ps at SS (581 endpoints), hold -21.4 ps at FF
electrical      fail    slew over 320 ps on 203 pins at SS
clocks          fail    port skew passes (35.5 ps at SS over 682 ``clk_core`` port
                        registers), one clock pin at 67.8 ps of slew at TT
sdc             pass    and constrained and exceptions, with either shift SDC
==============  ======  ==========================================================

The first whole run also failed hold and removal in the shift mode, by
up to 335 ps on 529 endpoints. All of them were paths from ``clk_cfg``
into the D pins of ``clk_core`` registers (the held register-port fields
and the request synchronizer), which the shift SDC timed as if the two
clocks were one, and the core reset synchronizer, which scan mode
bypasses. With scan_en high every scan flop takes SI, so those paths
carry nothing in shift. The shift SDC now drops their hold checks, and
keeps those of the chains' crossing through the lockup latches into SI
pins. The slack check, run again on the same database with that SDC
(``--only slack --record``), left in shift only the hold miss at the banks
that the functional mode also shows. The sdc, constrained and
exceptions checks, run again on the routed database with it, pass. The
figures ``exceptions`` and ``excepted_endpoints`` in ``runs/signoff.csv``
still count the first shift SDC (8 exceptions), so the next whole run is
to be recorded again.

Setup misses are spread over 581 endpoints. The worst 171 start at
``shd_req_valid``, which fans out to the 420 enables of the shader input
register through three buffer levels (about 115 ps each), and that
register, on the free-running branch, is clocked 40 ps before the
reference pin of the port budget. The RTL can take the valid out of the
data register's enable.

The RTL comparison pairs registers by name. The synthesized netlist
names the address unit's entries past their 445-bit width
(``u_addr.entry[0][445]`` has no partner in the RTL), which is the likely
reason that 978 bits of ``entry[1]`` differ, and 597 lane texel registers
are left unmatched. The final netlist is proved equal to the synthesized
one, and every bench test passes on both.

The project's scripts on the final database: the floorplan and scan
check, the scan shift simulation (16 chains, 216 s in Icarus) and the
four-state run pass, idle power is 5.9% (3.36 against 56.93 mW), and the
port-skew script fails the shader group (90.0 ps at SS, 57.7 ps at FF)
and the L2 group (47.0 ps at SS) against 45.5 ps. Sign-off's own
port-skew items pass, so the script disagrees with it: its mean arrivals
are about 70 ps below sign-off's (384.9 against 452.0 ps at SS), and it
judges each port group against its own mean. This is not yet resolved,
and the script's failure stays in the pending list.
