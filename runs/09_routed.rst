Run 09: run 08 routed and signed off
====================================

Run 09 is run 08's global-route database (commit abd094c, the current RTL
and flow) taken through detailed routing, fill and the GDS by ``make gds``
at commit ed8a735, whose only flow change pins the back end at 10
threads. It is the first whole sign-off run since run 06, and it is
recorded (``signoff run signoff/vtu.toml --record``).

Routing
-------

The detailed router reached 0 violations after 26 passes (64,306 after
the first, 174 after the tenth, 3 after the twentieth). It took 2 hours
34 minutes on 10 threads, pin access included, with a peak of 44.8 GB.
Fill, the final report and the GDS merge took 10 minutes more.

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 00:09:48, elapsed time = 00:01:12, memory = 39364.45 (MB), peak = 44796.16 (MB)
   Total wire length = 923491 um.
   Total number of vias = 1616877.

Sign-off
--------

===============  ==========================  ==========================
Class            Run 06                      Run 09
===============  ==========================  ==========================
Setup, SS        -103.4 ps, 581 endpoints    -65.2 ps, 163 endpoints,
                                             TNS -1.596 ns
Hold             -21.4 ps at FF, banks'      -3.6 ps at FF, 1 endpoint
                 fill inputs                 (``scan_in[8]`` to a
                                             staging flop's SI)
Slew             203 pins over 320 ps        passes
Clock-pin slew   67.8 ps at TT               58.5 ps at TT (at most 60)
Static IR drop   4.0% VDD, 3.9% VSS          1.34% VDD, 1.26% VSS
RTL comparison   1,575 registers unproved    passes
===============  ==========================  ==========================

::

   fail setup/func/SS: -0.065238 ns (at least 0), u_coalesce.pass_select_base[42]$_DFF_P_/QN to u_coalesce.out_slot_line[203]$_DFFE_PP_/D; 163 of 32270 endpoints miss, by 1.596 ns in all
   fail hold/func/FF: -0.003646 ns (at least 0), scan_in[8] to u_stage/texel[0][752]$_DFFE_PP_/SI; 1 of 32263 endpoints miss, by 0.003646 ns in all

The run's verdict line was

::

   SIGNOFF FAIL vtu (not signed off): 23 passed; failed: rtl, ir, clocks, electrical; open: slack

``rtl``, ``ir``, ``clocks`` and ``electrical`` failed only because their
rows in ``signoff/pending`` had nothing left to fail under, as sign-off
reports (``nothing fails under the pending row ...: remove the row``).
Those four rows are removed, so slack is the one open class. Port skew at
the registers was 35.0 ps at SS against 45.5 ps, and every register's
next state, clock and reset were proved equal to the RTL (16,029
registers).

The shift mode's hold miss at run 08's global route (-1.6 ps on
``shd_req_data`` into the shader input register) is gone after routing.
Both modes miss hold only on the one scan input path above, by 1.2 ps at
TT and 3.6 ps at FF.

Setup
~~~~~

Sign-off's 163 setup misses, sorted by the unit that starts and the unit
that ends each path:

==============  ==============  =========  ==========
Start           End             Endpoints  Worst (ps)
==============  ==============  =========  ==========
``u_coalesce``  ``u_coalesce``  31         -65.2
``u_regs``      ``u_addr``      127        -25.6
``u_addr``      ``u_coalesce``  5          -6.0
==============  ==============  =========  ==========

The worst path runs from ``pass_select_base`` through 20 cells, all SLVT,
to ``out_slot_line``: 894 ps of data path against 909 ps, with the tree
giving nothing back. This is logic depth in the coalescer's slot
selection, and repair cannot remove it. At run 08's global route the same
endpoints read -10.0 ps, so extraction cost this path 55 ps here, more than
the 25 ps repair margin allows for.

The paths from ``u_regs`` into ``u_addr`` have about 760 ps of logic,
and they also launch late and capture early. ``u_regs.state[0]`` sits on
the free-running registers' tree, which the tree builder split from the
root gates' net (``clkroot_clk_core_y_regs``) and put behind eight delay
buffers (``delaybuf_1`` to ``delaybuf_8``, 180 ps at SS). It is clocked
at 363 ps, while the capturing flop in ``u_addr`` on the front branch is
clocked at 296 ps:

::

   delaybuf_8_clk_core/Y (BUFx16f_ASAP7_75t_L)        215.1
   clkbuf_leaf_44_clkroot_clk_core_y_regs/Y            361.5
   u_regs.state[0]$_SDFF_PN0_/CLK                      363.4
   u_addr.out_record[272]$_DFFE_PP_/CLK                1205.4 (296.4 after the edge)
   slack (VIOLATED)                                    -25.6

The delay line itself is not too long. On the tree stage's database, with
placement wires at SS, the free-running registers' mean arrival is 371 ps
against 378 to 396 ps for the four gated branches. The 67 ps come from
the spread inside the branches, a late leaf of the free-running tree
against an early one of the front branch. This class needs the
registers' leaves placed or clustered with the flops they drive, or a
register stage less logic, rather than a shorter delay line.

IR drop
~~~~~~~

The drop map (``scripts/ir_map.py`` on sign-off's ``VDD.voltage.csv``)
still peaks at the tag macros, at a third of run 06's drop:

::

    tile x   tile y  drop mV  drop %  worst node
         0      120      9.4    1.34  u_tag.g_way\[1\].g_parity\[0\].u_sram.u_macro (9.475, 121.008)
         0      110      8.2    1.17  u_tag.g_way\[1\].g_parity\[1\].u_sram.u_macro (9.475, 113.040)
         0      130      7.2    1.02  u_tag.g_way\[0\].g_parity\[0\].u_sram.u_macro (9.475, 137.040)
        50      130      6.2    0.88  clktap_u_data_g_bank__0___u_bank_u_macro_2 (54.108, 133.650)

Project scripts
---------------

All pass on the final database and netlist:

==========================  =================================================
Script                      Result
==========================  =================================================
floorplan and scan check    all targets met, SLVT 12.7%, staging box 12.3% of
                            the core, placed utilization 58.6%
scan shift                  16 chains of 978 and 979 flops, 2 lockup latches
four-state                  no control output unknown after reset
idle power                  3.77 mW idle against 58.92 mW steady, 6.4%
view checks                 LEF, Liberty, and wrapper timing within 16 ps
==========================  =================================================

Known risks
-----------

The staging file's placed box is 5,561 um2 for 20,138 cells, 12.3% of the
core against a fifth (``make check``). Its read takes one cycle from the
registered read select to the lanes' input register, with slack to spare
(``make known-risks``, worst of the 2,787 staging registers into the 512
lane input pins):

::

   known risks SS: staging read, 2787 staging registers to 512 lane input pins
   Startpoint: u_stage/select_reg[1][13]$_SDFF_PN0_
   Endpoint: g_lane[1].u_lane.texels[137]$_DFF_P_
           195.3   slack (MET)

No timing exception of the functional mode touches the staging file.
Sign-off's list holds ten exceptions. Those of ``func`` are a 909 ps
bound between the two clocks in each direction and from the reset pins,
and no hold check across the clocks or from the reset pins. In ``shift``
the hold from ``clk_cfg`` into every ``clk_core`` D pin is not checked,
which includes the staging file's D pins, but no ``clk_core`` path.

Where the gated branches meet the SRAM clocks, hold is met at both
corners. The worst hold into an SRAM is 56.3 ps at SS and 5.9 ps at FF
(``u_l2_fill.fill_line[463]`` into bank 3's ``wd_in[79]``), and out of an
SRAM 131.8 ps at SS and 143.1 ps at FF. The bench gives an all-hit
latency of 26 cycles against 28 and a quad interval of 2.00 against 2.0,
and the SLVT share is 12.7% against 35%.

Power
-----

``make power`` on this database, with the parasitics of this sign-off
run and the bench's own activity (``build/power/power.txt``):

::

   window     corner  cells mW  SRAMs mW  block mW   96 copies W
   full load  TT         69.00      3.88     72.88         6.997
   full load  SS         58.18      3.88     62.06         5.958
   idle       TT          4.11      0.00      4.11         0.395
   idle       SS          5.76      0.00      5.76         0.553

The idle ratio of the target table is idle-power's own (3.77 against
58.92 mW of standard cells at TT, 6.4%), from the same database. That
script extracts the wires with OpenROAD's own extractor rather than
reading sign-off's SPEF, and its steady figure lies 15% below ``make
power``'s 69.00 mW for the same window and corner. The cause of the gap
is not yet found. By ``make power``'s figures the ratio is 6.0% (4.11
against 69.00 mW).

Clock insertion
---------------

Mean arrival at the registers (``make clock-latency``), against run 06:

=======  ===============  ===============  ==============  ==============
Corner   clk_core run 06  clk_core run 09  clk_cfg run 06  clk_cfg run 09
=======  ===============  ===============  ==============  ==============
SS       452.0 ps         340.7 ps         102.1 ps        91.4 ps
TT       338.6 ps         262.3 ps         75.1 ps         67.9 ps
FF       276.5 ps         218.9 ps         60.6 ps         55.7 ps
=======  ===============  ===============  ==============  ==============

Views
-----

The LEF and both Liberty files were built from this database by ``make
views`` and committed under ``views/``. The three view checks pass, and
sign-off's ``rebuilt`` check, run alone afterwards (``--only rebuilt``),
finds the committed files equal to the built ones. The recorded whole
run above had no ``[[rebuilt]]`` entries yet.

ECO
---

The three repair sessions of ``make eco`` ran on this database with its
own sign-off parasitics:

=========================  ==============================  ===================
Session                    Before                          Changed
=========================  ==============================  ===================
``eco_1``, SS and FF,      setup 163 endpoints, -65.2 ps;  912 cells, 1,877
``func`` with scan freed   hold 1 endpoint, -3.3 ps        nets to route
``eco_2``, FF, ``func``    nothing below 0 ps              22 cells, 44 nets
``eco_3``, FF, ``shift``   nothing below 0 ps              296 cells, 592 nets
=========================  ==============================  ===================

The first session's own report after repair shows no endpoint below 0 ps,
but it times the changed nets without wires, so it is no measure. Its
setup repair cannot shorten the coalescer's 20 levels of logic, and we
expect that class to stay. The routing session was not run: it waited
for 46 GB of memory, which this 47 GB machine does not free while anything
else runs, and a route of this block takes about as long as the flow's
own (2.5 hours), which left no time to sign its result off in this
session. Its threshold is now 44 GB, and no ECO result has been signed
off. The routing session's script was run once on a small scratch design
of about 5,100 cells with eight buffers added and their nets released by
the incremental global route: it routed them, passed its checks, put the
fillers back and wrote the database in 2 minutes.

Not run
-------

``make signoff`` was not run as one command. Its parts were run one by
one on this database: the whole sign-off with ``--record``, then ``make
views`` and ``make check-views`` on a copy of that run's parasitics, and
the project's scripts. The routed ECO was not run to the end (above).
