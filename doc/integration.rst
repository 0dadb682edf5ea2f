Integration notes
=================

The VTU is a hard macro placed once per shader core. This page is for the
engineers who connect it: what the block expects from its neighbours, and
what they can expect from it.

Shader-core link
----------------

Requests use a valid/ready handshake on ``clk_core``. A request is taken
in the cycle in which ``shd_req_valid`` and ``shd_req_ready`` are both
high, and the shader core must hold the word stable until then.
``shd_req_ready`` can stay low for a long time: during a core reset and
the 64-cycle tag walk after it, while a CTRL invalidate drains the unit,
and whenever the six quad credits of the address unit are taken.

Responses have no ready. The shader core reserves the destination before
it issues a quad, so it must be able to take one response in every cycle.
Responses come back in request order, one per quad, including quads whose
pixels are all masked. A quad accepted before a core reset gets no
response.

The pins of this link sit on the west edge. Their budget is 365 ps of the
909 ps period on each side, counted from the mean clock arrival at the
block's registers, because the shader core sits next to the block.

L2 ports
--------

The line request port carries 34-bit line addresses (the byte address
divided by 64). The L2 must return exactly one fill for every accepted
request, in request order, and may return at most one a cycle. It must
hold a fill while ``l2_fill_ready`` is low, which the block does whenever
the quad at the head of its queue is not waiting for that fill's line.

``rst_core_n`` must also reset the L2's response path for this unit. A
fill owed from before a core reset must never arrive after it, because
the block has forgotten the request and would place the line in the
wrong slot. The L2 protocol model shows this failure when the L2 keeps
its queue across the reset.

The L2 pins sit on the north edge with a 500 ps budget on each side,
because the paths cross the crossbar.

Register port
-------------

The register port runs on ``clk_cfg`` at 250 MHz, asynchronous to
``clk_core``. It is a four-phase handshake with held data: the master
keeps ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` stable while ``cfg_req``
is high and drops ``cfg_req`` only after ``cfg_ack`` rises. On a ready
unit ``cfg_ack`` rises at most five ``clk_cfg`` cycles after ``cfg_req``
and falls at most four after ``cfg_req`` falls (the interface page gives the
conditions), except for a CTRL invalidate, which is acknowledged once the
unit has drained and its tags are clear. Software should write descriptors while no quad that
uses them is in flight (STATUS BUSY low), and must write CTRL INVALIDATE
after it changes a texture in memory.

Pins and budgets as met
-----------------------

The pins lie on three edges (``make pin-map`` on run 09's abstract):

=====  =====  ======  ====  ==================================================
Edge   Layer  Kind    Pins  Ports
=====  =====  ======  ====  ==================================================
west   M4     input   421   ``shd_req_data[419:0]``, ``shd_req_valid``
west   M4     output  147   ``shd_req_ready``, ``shd_rsp_data[144:0]``,
                            ``shd_rsp_valid``
north  M5     input   514   ``l2_fill_data[511:0]``, ``l2_fill_valid``,
                            ``l2_req_ready``
north  M5     output  36    ``l2_fill_ready``, ``l2_req_addr[33:0]``,
                            ``l2_req_valid``
south  M5     input   68    ``cfg_addr[11:0]``, ``cfg_req``,
                            ``cfg_wdata[31:0]``, ``cfg_we``, ``clk_cfg``,
                            ``clk_core``, ``rst_cfg_n``, ``rst_core_n``,
                            ``scan_en``, ``scan_in[15:0]``, ``scan_mode``
south  M5     output  49    ``cfg_ack``, ``cfg_rdata[31:0]``,
                            ``scan_out[15:0]``
=====  =====  ======  ====  ==================================================

Each budget is the time the block leaves to the neighbour, counted from
the mean clock arrival at the block's registers. The block meets its side
of every budget with the slack below, in ps, on sign-off's parasitics with
the block's OCV derates (``make port-budgets``, run 09). A positive figure
is the block's own margin. The budget is the neighbour's and is not
reduced by it.

=====================  ======  ========  =======  ========  =======
Interface              Budget  SS setup  SS hold  FF setup  FF hold
=====================  ======  ========  =======  ========  =======
shader inputs          365 ps  +67.8     +35.8    +282.6    +6.4
shader outputs         365 ps  +246.8    +101.5   +360.7    +52.3
L2 inputs              500 ps  +55.9     +52.4    +210.9    +5.7
L2 outputs             500 ps  +127.6    +125.8   +249.7    +69.3
register port inputs   2 ns    +1612.8   +50.1    +1752.1   +14.9
register port outputs  2 ns    +1812.0   +103.0   +1894.8   +49.3
scan inputs            365 ps  +203.7    +0.6     +313.6    -3.6
scan outputs           365 ps  +53.5     +196.3   +236.3    +103.2
=====================  ======  ========  =======  ========  =======

The -3.6 ps on the scan inputs is run 09's one hold miss (``scan_in[8]``),
which is open.

Clocks and resets
-----------------

==============  =====  ========================================================
Signal          Edge   Use
==============  =====  ========================================================
``clk_core``    south  909 ps, the L2 fabric clock
``clk_cfg``     south  4 ns, asynchronous to clk_core
``rst_core_n``  south  asserted asynchronously, released through a synchronizer
``rst_cfg_n``   south  asserted asynchronously, released through a synchronizer
==============  =====  ========================================================

The clocks enter on the south edge and reach the registers after the
insertion delays below (``make clock-latency``, run 09). The mean is what
the port budgets count from. The minimum is at the SRAMs, which are
tapped earlier than the registers on purpose.

======  ================  ================  ===============
Corner  clk_core mean     clk_core min-max  clk_cfg mean
======  ================  ================  ===============
SS      340.7 ps          285.6-422.9 ps    91.4 ps
TT      262.3 ps          221.5-333.6 ps    67.9 ps
FF      218.9 ps          183.3-283.0 ps    55.7 ps
======  ================  ================  ===============

A reset of one domain alone is allowed at any time. Each reset must stay
low for at least one period of its own clock. A core reset drops the
quads in flight, clears descriptors, counters and tags, and holds
``shd_req_ready`` and ``l2_fill_ready`` low until the tag walk ends.
``cfg_ack`` does not rise during the reset or the walk. A register-port
reset returns the handshake to idle and leaves quads alone. The interface
page gives the outcome of an access that a reset cuts.

Scan
----

The block has full scan in 16 chains, balanced within one flop, with
``scan_in[15:0]`` and ``scan_out[15:0]`` on the south edge. In shift mode
``scan_mode`` and ``scan_en`` are both 1 and both clocks run at 10 ns from
their pins, in phase. ``scan_mode`` bypasses the reset synchronizers and
holds the root clock gates open. In functional operation both pins must be
tied to 0.

Power
-----

The block has one supply and one ground, brought out on M9. M8 and M9
carry power only; signals use M1 to M7. When no quad is in flight the root
clock gates stop every unit group, and the SRAM enables are low, so an
idle block draws little more than its clock root, its registers and
leakage.

Supply connection and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's M9 straps, 1.6 um wide and running north
to south at a pitch of 21.6 um from 2.0 um inside the core's west edge,
VDD and VSS alternating 3.2 um apart. The top connects to them with its
own M9 straps laid over them along their whole length. Sign-off measures
the block's drop with each net fed over the whole of its M9 pins, so the
figure below holds only if every strap is fed in this way.

The block's own static drop is 1.34% on VDD and 1.26% on VSS (9.4 and
8.8 mV, sign-off on run 09), worst at the tag macros in the north-west
corner. Drops in a hierarchy add, so of the 3% that each rail may lose,
1.66% on VDD and 1.74% on VSS are left for the grid above the block and
the package. The figure uses the SRAM powers of the limits (see
Estimates below). The block has its own M8 straps at half that
pitch, which the abstract lists as obstructions, so the top runs no M8
over the block.

The abstract obstructs M1 to M7 over the whole outline, so the top routes
nothing through the block below M8. The pins lie on the west, north and
south edges, on M4 and M5 (table below), and the top should keep its
cells about 2 um away from those edges, as the block keeps its macros
2 um from their neighbours, so that the pins stay reachable. There is no
other keep-out.

Power figures
~~~~~~~~~~~~~

``make power`` gives the block's power for hand-off, at full load and at
idle, at TT and SS, for one block and for 96 copies. We take the
activity from the bench itself: the workload test runs on the final
netlist in Verilator (the same build as ``make idle-power``), and each of
its two windows is traced on its own. Full load is the steady window
(marks 1 and 2), and idle is the 1,000 request-free cycles between marks
3 and 4. OpenSTA then reads the final database, the functional SDC, the
SPEF of the corner and one trace at a time, at the SDC's 909 ps period.

The wires come from sign-off's own extraction, which a full sign-off run
leaves in ``build/signoff/vtu/parasitics/TT.spef`` and ``SS.spef``. Another
folder can be given as ``SPEF_DIR``, and ``FINAL_NETLIST`` and ``FINAL_DB``
name the netlist and database, for example to rerun an older build.

Standard cells are counted from their Liberty at each corner. The SRAM
models' Liberty power is not meaningful, so it is left out, and each SRAM
instance is counted instead at its figure in ``signoff/vtu.limits.toml``
(``[power.macro_mw]``) times the share of the window in which its
``ce_in`` is high. We read that figure as the power of an SRAM enabled in
every cycle at 1.1 GHz, and use it at both corners. An SRAM whose enable
stays low counts as zero, because the models give no real leakage.

Note that sign-off counts the SRAMs differently. It adds the figure of
each instance to the model's own Liberty power whatever the activity, and
averages over the whole workload test, so its power figure is higher than
the full-load row here and is not a hand-off number.

The script prints the table below and writes it to
``build/power/power.txt``, with each corner's report in ``TT.log`` and
``SS.log`` beside it. The figures are run 09's, on sign-off's parasitics
of that run.

==========  ======  ========  ========  ========  ===========
Window      Corner  Cells     SRAMs     Block     96 copies
                    (mW)      (mW)      (mW)      (W)
==========  ======  ========  ========  ========  ===========
full load   TT      69.00     3.88      72.88     7.00
full load   SS      58.18     3.88      62.06     5.96
idle        TT      4.11      0.00      4.11      0.39
idle        SS      5.76      0.00      5.76      0.55
==========  ======  ========  ========  ========  ===========

The target fails, and prints no table, when the netlist, database, a SPEF
or a trace is missing, when the gate-level run does not pass, when fewer
than 99% of the traced pins or of the nets get activity or wires, or when
a figure cannot be read from the reports.

Hand-off views
--------------

The top places 96 copies of the block, so it works from views rather than
from the routed database. ``make views`` writes all of them into
``build/views/`` from one routed database (``build/vtu/final.odb``) and
sign-off's extraction of it (``build/signoff/vtu/parasitics``). Both can be
pointed elsewhere, as in ``make views FINAL=run06/final.odb
SPEF_DIR=run06/parasitics``.
``make signoff`` builds the views first. When the database is newer than
the parasitics, it runs sign-off's parasitics check alone before them, which
took 14 minutes on run 06 because that check also times every mode.

==================  ========================================================
File                Contents
==================  ========================================================
``vtu.gds``         the flow's final GDS, with fill
``vtu.v``           netlist of the final database, without supply ports
``vtu.lef``         abstract: outline, pins, obstructions, supply pins on M9
``vtu_SS.lib``      timing model at SS (``flow/liberty.tcl``)
``vtu_FF.lib``      timing model at FF
``vtu_*.spef``      sign-off's parasitics at SS, TT and FF
``vtu_func.sdc``    functional constraints as signed off
``vtu_shift.sdc``   scan shift constraints as signed off
==================  ========================================================

The LEF and the two Liberty files are committed under ``views/``, from run
09, and sign-off's ``rebuilt`` check compares them with every new build.
Run 09 was built from the RTL before commit 4d07fe0, which changed the
coalescer and the tag unit's ready but no port, so its pins and outline
still hold while its timing arcs wait for the next signed-off database.
A new final database therefore needs ``make views`` and the three files
copied into ``views/`` before its sign-off run. The GDS, netlist and SPEF
are built, not committed.
Note that both SDC files source ``/opt/signoff/sdc.tcl`` for the budgets'
reference pins, so the top needs that file too.

Netlist and abstract
~~~~~~~~~~~~~~~~~~~~

The netlist is written with ``write_verilog -remove_cells``, which leaves
out every master without a signal pin. On run 09 that drops 173,353
fillers, decaps and taps, and the file equals the flow's ``6_final.v``.

``write_abstract_lef`` alone writes every shape (6.4 MB), which leaves
gaps on M1 to M7 that the top's router would use. With
``-bloat_occupied_layers`` it covers every occupied layer whole, M8 and M9
included, so the top could run no supply strap over the block and its M9
supply pins would lie under an obstruction. ``flow/views.tcl`` therefore
keeps the bloated abstract's pins, covers M1 to M7 over the whole outline,
takes the M8 obstructions from the unbloated abstract (the block's own
straps, 52 rectangles on run 09) and leaves M9 to the supply pins.

=========  ===================================================
Layer      Run 09 abstract
=========  ===================================================
outline    246.888 x 190.890 um
M4, M5     1,235 signal pins on the west, north and south edges
M1 to M7   obstructed over the whole outline
M8         the block's supply straps as obstructions
M9         VDD (11 straps) and VSS (12 straps), 1.6 um wide
=========  ===================================================

Timing models
~~~~~~~~~~~~~

Each Liberty file is written by ``write_timing_model`` in a session of its
own, with one corner's cells and parasitics loaded and the clocks
propagated. With both corners in one session the fast model takes the
slow clock-to-output delays, which would hide hold misses at the top.

The constraints are ``flow/constraints/vtu_views.sdc``, which reads the
functional SDC with ``set_driving_cell`` and ``set_load`` skipped. A
driving cell would be counted into every arc of its port, and the clock
ports' into all of them, so the top would count its own drivers twice. An output load stays in the clock-to-output delays although the
tables add the load again, so on our first models every output came out
about 25 ps slow at SS. The wrapper check below found that.

We change three things in the written file. The supply pins become
``pg_pin`` groups with a ``voltage_map`` at the library's nominal voltage
(0.63 V at SS, 0.77 V at FF), the missing semicolon after the cell's area
is restored, and a header names the generator. The header also lists the
ports that have a path to or from an SRAM, whose arcs would rest on the
SRAMs' typical view at both corners. Since the fill port is registered
(run 07 on), no port has such a path, and the header says so. The LEF
abstract's first line names its generator too.

=======================  =====  =====
Arcs (runs 06 and 09)    SS     FF
=======================  =====  =====
setup                    997    997
hold                     995    995
clock to output          232    232
clock tree paths         4      4
=======================  =====  =====

Every port has its arcs against its own clock (``clk_core`` for the
shader, L2 and scan ports, ``clk_cfg`` for the register port), except
these, which need none:

==================  ==========================================================
Port                Reason
==================  ==========================================================
``clk_core``        clock, with clock tree arcs instead
``clk_cfg``         clock, with clock tree arcs instead
``rst_core_n``      asynchronous reset, bounded by ``set_max_delay`` with no hold
``rst_cfg_n``       asynchronous reset, bounded by ``set_max_delay`` with no hold
``scan_mode``       held at 0 by case analysis in functional mode
``scan_en``         held at 0 by case analysis in functional mode
``cfg_addr[1:0]``   not read
==================  ==========================================================

The resets still get a setup arc from their bound, and the two scan pins
get none, so the models cover the functional mode only.

Two properties of the models matter at the top. First, the delays leave
out the block's OCV derates (5%, and 10% on the SRAMs), because
``write_timing_model`` sets all derates aside. The top's own derate then
scales the clock-to-output arcs like any cell, but the setup and hold
values of the inputs stay nominal. On run 06 the derates take up to 74 ps
of input setup slack at SS and 49 ps at FF, and 65 ps of input hold slack
at SS and 37 ps at FF (run 09: 51 and 30 ps of setup, 48 and 30 ps of
hold), which the top's budgets must leave to the block.
Second, each clock-to-output arc is the latest path to its output, and
the file has no value for the earliest one. Hold against an output
is therefore optimistic at the top, by up to 31 ps at FF on run 06
(``shd_req_ready``). Sign-off holds every output to its 0 ps minimum
budget, so the top meets hold there as long as its receiving registers
need no more than that budget.

Checks
~~~~~~

Sign-off does not judge a block's own views, so ``make check-views`` runs
three checks of ours. Each fails on a missing file or a tool error.

``check-views-lef``
   reads the abstract into the final database (``scripts/check_lef.py``)
   and compares the outline and every pin's direction, use, layer and
   rectangles with the database's. It also checks that M1 to M7 are
   obstructed over the whole outline and that only the supply pins use M9.

``check-views-liberty``
   parses both Liberty files (``scripts/check_liberty.py``) and checks that
   every port of the database is there with its direction and a
   capacitance, that the supplies are ``pg_pin`` groups, that every port
   outside the table above has its setup and hold arcs or its
   clock-to-output arc against its own clock, that both corners have the
   same arcs, and that the header names the generator and the ports on the
   SRAMs' typical view.

``check-views-timing``
   times the routed block with sign-off's parasitics and the functional
   SDC, then a wrapper that holds one instance of the model
   (``scripts/view_timing.tcl``, the wrapper in OpenSTA alone). The wrapper
   gets the block's clocks, drivers, loads and port budgets, each budget
   moved by the arrival at its reference register, since the model has no
   such pin. ``scripts/compare_port_slack.py`` then compares the worst
   setup and hold slack of every port. Both sides are timed without
   derates, as the model is, and the block's signed-off slack is shown
   beside it. Hold at the outputs is shown but not judged.

The tolerance follows from what the model leaves out. Its setup and hold
values are single numbers found with an ideal edge at the pin, while in
the block the BUFx4 driver of the SDC reaches the first cell behind the
pin with its own slew. The wrapper adds the driver's delay but not the
slew's effect on that cell. At SS the BUFx4 gives 44 ps of slew on the
largest data input (9.6 fF on ``shd_req_data[297]``), and an ASAP7
buffer's delay grows by 0.37 ps for each ps of input slew (0.3 at FF), so
a port can differ by up to 16 ps. The clock root sees the same effect,
but the capture register and the budget's reference register share it,
and only the difference between the driver's delay into the lumped and
into the routed clock net is left (23 against 30 ps at SS). It works
against the data term on every check. At the outputs the model puts the
external load at the driver rather than at the end of the port's wire,
which is worth about 2 ps. ``VIEW_TOLERANCE`` is therefore 16 ps.

==============  ==========  ===========  ==========  ===========
Run 09          SS setup    SS hold      FF setup    FF hold
==============  ==========  ===========  ==========  ===========
inputs          -0.2, +7.2  -5.1, +1.9   -1.8, +3.2  -2.8, +2.1
outputs         +5.4, +8.8  not judged   +0.1, +5.0  not judged
==============  ==========  ===========  ==========  ===========

The table gives the range of wrapper minus block slack in ps over 2,222
port checks at each corner. Run 06's ranges were within 9 ps as well.

Estimates
---------

The SRAM macros have a typical view only, which the block uses at every
corner with a 10% derate of its own. Every figure that crosses an SRAM is
therefore an estimate: the timing of paths into the banks' fill inputs
and out of the banks and the tag and queue macros, the hold at the SRAM
pins (the view asks 50 ps at every corner), the arcs of the timing models
that the Liberty header lists as resting on the typical view, and the
SRAMs' share of power and of the IR drop, which comes from the figures
of ``[power.macro_mw]`` in the limits (3 mW for each 256x128 macro, 3.5 mW
for the 64x256 and 0.5 mW for each 64x28) rather than from the views.
