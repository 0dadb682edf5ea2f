Kidlington-VTU verification
===========================

We check the block at its ports with one self-checking testbench
(``tb/vtu_tb.sv``) that plays command files written by the reference
model. The model, ``model/vtu_model.py``, is built from the interface page
alone and is bit-exact at the response and register ports. It decodes the
FP32 coordinates, finds each pixel's eight taps and their lines, filters
them, and holds the register file. It has no cache of its own. The
generator, ``model/gen_vectors.py``, follows just enough of the cache to
know which lines are resident while no set has held more than two lines,
and it predicts the hit and miss counters only while that holds.

Running
-------

The files in ``tests/cases`` are generated and checked in. The first
command below rewrites them after a change to the model or the generator,
the second regenerates into a temporary folder and exits with 1 if any
file differs, and the third runs the model's own tests (pytest is not part
of the base machine, so it must be installed first)::

    python3 model/gen_vectors.py
    python3 model/gen_vectors.py --check
    python3 -m pytest model/test_model.py

Every test draws from its own random stream, seeded from a
fixed generator seed and the test name, so a test can be edited without
disturbing the others. ``model/test_model.py`` holds the worked examples of
the interface page (the u = 2^40 wrap, the 16 x 16 x 2 level layout) and
hand-computed blends.

``tb/cfg_reset_race_tb.sv`` (``make unit``, part of ``make test`` and CI)
drives ``vtu_cfg_port`` and ``vtu_regs`` alone, with a model of the tag
walk, and asserts the core reset just after the ``clk_cfg`` edge at which
``finish`` is high. In one case every flop takes its new value at that
edge, in the others ``request`` or ``cfg_ack`` is forced to keep its old
one, as if the reset's fall of ``finish`` had reached only that flop in
time. Each case then writes 5 to 0x108 and reads 0x108 and 0x104 back,
and ``cfg_ack`` must never rise during the reset or the walk. It forces
flops inside the port, so it is not a run of the top-level bench.

``flow/tests/test_wire_shapes.py`` (``python3 -m pytest flow/tests``,
outside ``make test`` and CI with the rest of the ECO) runs the ECO
route's short check (``flow/wire_shapes.py``) on small inputs: patches
read from DEF lines, one line it cannot read, no short, a short on a
segment, on a via's box and on a patch, and a routed net without shapes.
Each bad input must give its failing exit status.

Tests
-----

The bench runs once for each test, with ``+test=<name>``, and reads
``tests/cases/<name>.hex``.

============  =====  ===========================================================
Test          Quads  Contents
============  =====  ===========================================================
workload      1120   Warm-up of a 16 x 16 x 4 texture (64 lines, all resident),
                     then 1,104 magnified quads at full rate inside the steady
                     window and a 1,000-cycle idle window
misses        469    Working set eight times the cache, seven L2 settings from
                     1 to 300 cycles with withheld fills and request stalls,
                     each footprint issued twice back to back in a third of cases,
                     descriptors changed between bursts
split         328    60 quads of 9 to 32 lines or four lines of one set behind
                     a 200-cycle L2, enough to fill the 64-row queue, then
                     split and one-pass quads mixed at full rate, then 48
                     quads with three lines of one set in pixels 0, 2 and 3
                     and none in pixel 1, behind a slow and a fast L2
directed      1248   Lines 0, 64, 65, 128 and 129 missing in one pass, two
                     lines of one set in one pass, back-to-back quads on set 65,
                     repeat and clamp at sizes 4, 2 and 1, split pixels of
                     every shape, the worst one-pass hit quad and a one-line
                     quad timed alone, pixel pairs that share a z brick in
                     every pixel order, crowded quads near the repeat edge,
                     three lines of one set from two pixels,
                     then two steady windows of 300 all-hit quads whose taps
                     of weight 0 lie in other words
special       344    NaN, infinities, denormals of both signs, -0.0, huge and
                     tiny coordinates, levels past ``last_level``, size fields
                     of 0, 11 and above 11, masked and all-masked quads, all
                     eight descriptors
regs          163    Read-back of every register, unmapped and byte-offset
                     addresses, exact counters from a cold cache, counter
                     wrap, descriptor rewrites at rest and in flight, CTRL
                     INVALIDATE under traffic with a changed memory seed
resets        267    Core reset with quads in flight and fills owed, register
                     port reset with quads and a read outstanding, a request
                     and register accesses right after each reset, core reset
                     while the tag unit is part way through a pass's lookups
random        1600   Seeded mix of all of the above except resets
============  =====  ===========================================================

The workload quads are the ones the throughput goal is measured on, so the
generator asserts for each of them, from the model's own tap addresses,
that the quad needs at most four lines and at most two of each set parity,
that no bank supplies more than two words, and that each pixel's taps lie
in two words, counting only taps of non-zero weight. Every one of them has
``latency_check`` set. The last two windows of ``directed`` hold such
quads on a clamped 16 x 8 x 8 texture: pixels past the upper x edge, whose
x taps are both 15, and a pixel below the lower z edge with an x axis that
lands exactly on a texel. In both the second tap of the weight-0 axis lies
in another word of its line. The worst
one-pass quad in ``directed`` uses a 16 x 16 x 2 texture based in set 0:
its pixels take x taps 0 and 1, z taps 0 and 1, and y taps 1 and 2, 5 and
6, 9 and 10, 13 and 14, which gives eight lines in eight even sets.

The pixel pairs in ``directed`` check the coalescer's slot order and set
numbering. The two pixels of a pair share a z brick of a 16 x 16 x 8
texture and differ in y, in x or by one z brick, and every ordered pair of
pixel positions is used, so a later pixel often brings a line that lies
below the lines of an earlier one. Before the pairs, that texture and a
second one of the same shape fill every set: half of the first texture's
bricks are read, then all of the second, then the rest of the first, so
that each texture sits in different ways in different sets. Both are read
again after the pairs. They start 64 lines off the 128-line grid, so each
carries two tags, and a line looked up in the wrong set or filled into the
wrong way returns the other texture's texels. The crowded quads that
follow place four pixels of any shape within a few bricks, on that texture
and on an 8 x 4 x 4 one whose edges make the second taps wrap.

The last part of ``directed`` gives two pixels three lines of one set, so
the later pixel must go to a pass of its own. It uses every pair of pixel
positions, both set parities, and sets filled along y, along z, or along z
with a second y brick in another set. Right before each such quad, a quad
reads the line whose tag is the OR of the tags of the two higher lines of
that set. A pass that wrongly kept all three lines would compare those two
as one slot, hit on that line and return its texels.

The last part of ``split`` puts a set's third line in a later pixel when
the two lines before it come from pixel 0 and from pixel 2 or 3, and
pixel 1 has no line of that set. The coalescer counts a row's earlier
lines of its set in groups of four rows, one group for each pixel, so
these quads reach the terms that pair group 0 with group 2 or 3 alone.
They come in four shapes: one line in each of pixels 0, 2 and 3 with
pixel 1 in another set of the same parity, the same with pixel 1 masked,
two lines in pixel 2 (its y taps span two brick rows) with pixel 3 in
the other set, and two lines in pixel 3 with pixel 2 in the other set. The texture's row pitch of 128 lines puts every brick row of an
x brick in one set. Each quad is issued twice in a row, so the second
copy finds some of the set's lines resident, and the part runs once
behind a 200-cycle L2 and once at full rate.

The last core resets in ``resets`` come right after bursts of 8 to 12
quads that each need eight lines in eight even sets, so the tag unit is
still issuing lookups for a pass when the reset arrives. A lookup that
outlived the reset would show as a line request during the tag walk or as
a nonzero counter in the reads that follow.

The L2 model's stalls reach both port registers. A hand run with a copy
of the bench that counted internal states found the request register
holding two requests with ``l2_req_ready`` low in 142 cycles of
``misses``, 12 of ``split``, 13 of ``resets`` and 64 of ``random``, a fill
offered while the fill buffer was full in all eight tests, and two core
resets in ``resets`` that cleared a full fill buffer. Copies of the RTL
with ``l2_fill_ready`` or the request register's space flag computed from
the state before the edge, or with the fill buffer kept over a core
reset, fail the bench with wrong colours (and one watchdog stall), also
with the two modules' assertions taken out.

Two assertions guard the run 10 RTL changes. ``slot_one_candidate``
(``vtu_coalesce``) checks that each slot of a valid pass selects one
candidate line or none, and none exactly when the slot is empty, which
the slot lines' select relies on. ``no_pass_at_walk_start``
(``vtu_tag``) checks that no pass is offered while ``walk_start`` is
high, which lets the tag unit's ready leave it out. Both held in all
eight bench tests. A copy that demanded exactly one candidate for every
slot failed ``resets`` and ``random``, and one that forbade
``walk_start`` altogether failed ``regs``, so both are evaluated and
both see the cases they guard.

The largest file (``random``) holds about 1,900 commands, far below the
bench's command memory of 131,072 words.

Command files
-------------

Each line of a file is one 768-bit command written as 192 hex digits, most
significant first, for ``$readmemh``. The first line is a ``//`` comment
naming the generator. The stream stops at an END command or at the first
all-zero word. The opcode is in bits 767:760 and the payload below it.

======  ==========  ==============================================================
Op      Name        Payload
======  ==========  ==============================================================
0x01    REQ         request word in 419:0, expected response in 564:420,
                    alternative response in 709:565, ``alt_valid`` in 710,
                    ``latency_check`` in 711, idle cycles before
                    ``shd_req_valid`` rises in 743:712
0x02    CFG_WR      address in 11:0, data in 43:12
0x03    CFG_RD      address in 11:0, expected data in 75:44, compare mask in 107:76
0x04    CFG_WAIT    none
0x05    DRAIN       extra idle cycles in 31:0
0x06    MEM_SEED    memory seed in 31:0
0x07    CORE_RESET  ``rst_core_n`` low time in clk_core cycles in 31:0 (at least 2)
0x08    CFG_RESET   ``rst_cfg_n`` low time in clk_cfg cycles in 31:0
0x09    L2_MODE     minimum fill latency in 15:0, maximum in 31:16, chance out of
                    256 that a fill is withheld in a cycle in 39:32, chance that
                    ``l2_req_ready`` is low in 47:40
0x0A    MARK        mark number in 7:0
0x0F    END         none
======  ==========  ==============================================================

A REQ is held on the port until it is accepted, and only then does the
bench move on. Register commands do not wait for their acknowledge, but
each one waits for the previous access to finish. DRAIN waits for every
owed response and for the register port, then idles. A core reset drops
every quad without a response, empties the L2 model, and the bench waits
for ``shd_req_ready`` before the next REQ. The L2 model starts at a latency
of 20 cycles with no stalls. The files issue L2_MODE again after every core
reset, so it does not matter whether the bench keeps the setting.

At each rising ``clk_core`` edge the bench sees the outputs left by the
edge before. The root clock gates can be shut at power-up, and then the
gated registers first reset at the second edge of the reset, so the
control outputs are judged low and defined from the third sample of a
reset on. The bench judged them from the second sample until the
sign-off gate-level run of the clock-tree netlist from two random starts
showed ``l2_req_valid`` and ``l2_fill_ready`` still at their power-up
values there, as the interface allows.

Marks 1 and 2 open and close a steady window (the first quad accepted
after mark 1 is the first one counted, and mark 2 takes effect after the
last counted response). The bench fails a window whose responses come
slower than one every 2.0 cycles. Marks 3 and 4 bound the idle window of
``workload``.

Alternative responses
~~~~~~~~~~~~~~~~~~~~~

With ``alt_valid`` clear the response must equal the expected word. With it
set, a quad accepted after ``cfg_ack`` of the most recent register write
has risen must give the expected word, and one accepted before may give
either word. The generator sets it in two places:

* A descriptor register written while quads that use it are in flight.
  Quads issued after the write expect the new value with the old one as
  the alternative. Quads issued before it, since the last DRAIN, expect the
  old value with the new one as the alternative, because the interface lets
  them see either.
* CTRL INVALIDATE under traffic after a memory seed change. Quads issued
  between the write and the next register command expect the new seed's
  texels, with the cached (old seed) texels as the alternative.

Only one register changes in each such window, so every quad has exactly
two possible answers.

The second case also means that ``regs`` passes when ``shd_req_ready``
falls a cycle late after an invalidate, since the extra quad simply gives
one of its two answers. When ``shd_req_ready`` became a single flop in
``vtu_shd_in`` and the address buffer was rebuilt around an output
register and five slots, we therefore ran the eight tests on the RTL
before and after the change with a probe that printed the output ports,
the request register's valid data and the address unit's ports at every
``clk_core`` edge. All eight traces were identical. A copy with the
accept enable registered once more in ``vtu_regs`` gave different traces
from the first rise of ready on, while the bench still passed.

Counters and STATUS
~~~~~~~~~~~~~~~~~~~

A counter read is compared in full only when the generator knows the exact
count. That needs a known cache (no set has held a third line since the
last core reset or invalidate), quads that fit one pass (at most eight
lines, at most two of one set), no quad in flight at the read, and no quad
issued before the read completes. Otherwise the mask is 0. A read of
STATUS expects READY set and compares BUSY only when no quad is in flight.

Lines are counted from the taps that carry weight. When an axis has weight
0 and its second tap falls in another brick, the interface does not say
whether that line is looked up, so the generator stops predicting the
counters after such a pixel and never uses one in a quad that is timed or
relied on to hit.

Memory content
--------------

The L2 model returns a fixed function of the address, so the bench needs
no memory image. The 32-bit texel at byte address A (a multiple of 4) with
memory seed S is computed with 32-bit wraparound as::

    x = ((A >> 2) mod 2^32) xor S
    h = x * 0x9E3779B1
    h = h xor (h >> 16)
    h = h * 0x85EBCA6B
    h = h xor (h >> 13)

with R in bits 7:0, G in 15:8, B in 23:16 and A in 31:24. The fill for line
L carries the texels at byte addresses 64 L + 4 i in bits 32 i + 31 to
32 i, for i from 0 to 15. The seed starts at 0 and changes only right after
a DRAIN. The ``regs`` test changes it without an invalidate to prove that
hits return the cached texels, and ``resets`` changes it after a core
reset so that a fill owed from before the reset would be caught.

Mutants
-------

The mutant check (``signoff run signoff/vtu.toml --only mutants``) passes
its bars. The draw of run 06's RTL left the five survivors in the table
below. On run 07's RTL, again on run 10's and on run 23's, it catches
28 of 30 and 19 of 20, and the three
survivors, numbered 12, 21 and 103 in that draw, are the mutants 12, 19
and 102 of the table; 104 and 105 were not drawn. None of them changes an
output port in any cycle, so the bench cannot catch them, and we keep the
reasoning for each one here.

========  ===========================  ==============================================
Survivor  Mutant                       Why no port sees it
========  ===========================  ==============================================
12        ``vtu_queue.sv`` line 147,   The extra bits arrive only while the head row
          ``head_done`` takes          is complete (the update belongs to the row
          ``q_upd_done`` in every      behind it) or while there is no head row. A
          cycle without a head load    complete head already has all the slots that
                                       it reads marked done, and the data unit masks
                                       ``head_done`` with ``head_need``, so the
                                       extra bits select no read and cannot hasten
                                       the pop. An empty head is overwritten by its
                                       next load.
19        ``vtu_icg.sv`` line 9,       ``clk_data`` keeps running when the block is
          ``clocks_running`` stuck     idle. The flops of ``vtu_data`` and
          at 1 at pin ENA of           ``vtu_stage`` are settled by the time the gate
          ``u_icg_data.u_cell``, so    would close, so only idle power changes.
          the data group's gate is
          always enabled
102       ``vtu_coalesce.sv`` line     After a cut, the sent lines lie in a run of
          152, ``shrink`` ignores      plane units from the pass start that keep the
          ``quad_limited``             pass rules, and one plane alone cannot break
                                       them. ``split_violation`` is therefore low for
                                       as long as ``quad_limited`` is set, and the
                                       mutant adds no cut.
104       ``vtu_tag.sv`` line 322,     The extra update carries no done bits, because
          ``q_upd_valid`` also rises   ``q_upd_done`` still reads ``cmp_first``. It
          at a pass's first compare    could only change the complete flag of a head
                                       or tail row that is still in lookup. A pass is
                                       taken only after the one before has issued its
                                       last lookup, so that row's last compare has
                                       set its flag a cycle or more earlier, and a
                                       core reset clears the head, the tail and the
                                       compare stage together. No row is in lookup
                                       at a first compare.
105       ``vtu_stage.sv`` line 110,   The tap map of a pass row carries the codes of
          ``half_zfirst`` is loaded    all four pixels, copied from the coalescer's
          on a quad's first pass only  quad register, so the first pass already loads
                                       the z order of each pixel and a later pass
                                       would load the same value.
========  ===========================  ==============================================

Survivor 19 does break the rule that a group clock stops eight cycles
after the last activity. The bench must not reach inside the design (the
``design`` check rejects a reference to ``dut.clk_data``), so it can only
show in the idle power that ``scripts/idle_power.sh`` measures over the
workload's idle window (marks 3 and 4).

We tried the five by hand on a copy of the RTL, one mutant at a time,
with a copy of the bench that prints every output port at each falling
edge of ``clk_core``. All eight tests, and the same tests generated again
with the generator seed raised by 1 and by 2, give traces identical to
those of the unmutated design. Assertions in another copy showed that the
conditions in the table hold and are reached in the eight tests:

========  ===================================================  =====
Survivor  Condition                                            Count
========  ===================================================  =====
12        cycle with extra ``head_done`` bits, none needed     4,232
102       cycle with ``quad_limited`` set, no violation        8,299
104       first compare, no head or tail row in lookup         6,308
105       later-pass load of ``half_zfirst``, same value       1,815
========  ===================================================  =====

In 5,759 of the first compares counted for survivor 104 the head or the
tail register held a finished row. The same assertion fires in
``directed`` and ``split`` on a copy that takes a pass before the one
ahead of it has issued its last lookup.

For survivor 19 the workload run gives 3,781 rising edges of ``clk_data``
with the mutant and 2,508 without it. Without the mutant the last edge in
the idle window comes at 2,372.9 ns, within eight cycles of the window's
start at 2,365.9 ns. With it the clock runs on to the end of the run.

RTL comparison
--------------

Sign-off's ``rtl`` check pairs the registers of the netlist with those of
the RTL by name, so ``flow/synth.tcl`` keeps the names. Register arrays are
mapped to one register per word before generic synthesis, FSM recoding is
off, and every flop is renamed after the register bit that it holds, so
that ``u_addr.slot3[12]`` in the RTL becomes the instance
``u_addr.slot3[12]$_DFFE_PP_`` in ``build/vtu/1_2_yosys.v``. Without the
early mapping, Yosys joined words of an array into wider ones
(``texel[0]`` of ``u_stage`` held 2,048 bits), and with recoding the
3-bit ``u_coalesce.quad_start`` became eight one-hot flops.

We ran the check on the synthesized netlist with a copy of
``signoff/vtu.toml`` whose ``odb`` was ``build/vtu/1_synth.odb``:

=====================================  ===============  ==================
Netlist                                Registers not    Without a partner
                                       proved           (RTL / netlist)
=====================================  ===============  ==================
run 06, final                          1,575 of 15,268  57 / 489
synthesized, arrays mapped early       141 of 15,238    25 / 7
synthesized, also without recoding     70 of 15,240     25 / 0
synthesized, window bit 0 constant     0 of 15,212      0 / 0
=====================================  ===============  ==================

The 70 registers of the third row were all in ``u_coalesce``, and the
check traced them to 25 RTL registers that synthesis had removed:
``quad_window[0]`` and bit 0 of ``quad_dup_units`` entries 8 to 31. A cut
keeps every unit up to the pass start, so every load writes 1 into window
bit 0. Yosys (``opt_dff``) therefore made that flop a constant, and the
unit-0 repeat flags, which ``next_sent`` only reads through
``~window[0]``, lost their last reader. In the RTL the window flop could
still start at 0, so nothing that it fed could be proved.

The RTL now holds ``quad_window[7:1]`` with a constant 1 below it, and
``quad_dup_units`` keeps the flags of units 1 to 5 only. The change is
invisible at the coalescer's ports, because no pass leaves before the
first quad has loaded the window. We checked this by running the old and
the new coalescer side by side in Verilator for 400,000 random cycles
(90,485 quads, 48,232 cuts), with reset pulses in between and no
difference at any port. After resynthesis every register, output, clock,
reset and macro input is proved. The netlist has 250 fewer cells
(128,467), all of them logic gates. The flop count is unchanged, because
synthesis had already removed the 25 flops.

Netlist checks
--------------

Four scripts of our own cover what ``signoff`` does not measure. Each
takes the final netlist or database by default, prints one verdict line
and exits with 1 on a failure or when it cannot run. ``make signoff`` runs
them after the sign-off command, and each has its own make target.

==============  ====================  ==================================================
Target          Script                Pass
==============  ====================  ==================================================
``scan-sim``    ``scan_shift.sh``     In shift mode (both clocks at 10 ns, in phase) a
                                      random stream at each ``scan_in`` comes out of its
                                      ``scan_out`` after k cycles, true for even k and
                                      complemented for odd k, since each SDFH stage
                                      inverts. Every k lies within one flop of the scan
                                      flop count over 16, and the sixteen add up to
                                      that count.
``four-state``  ``four_state.sh``     Icarus, nothing initialized, functional mode,
                                      both resets asserted and released, then 300 idle
                                      cycles. ``shd_req_ready``, ``shd_rsp_valid``,
                                      ``l2_req_valid``, ``l2_fill_ready`` and
                                      ``cfg_ack`` are never X or Z from the fourth
                                      ``clk_core`` edge of the reset on.
``idle-power``  ``idle_power.sh``     Standard-cell power over the workload's idle
                                      window (marks 3 and 4) is at most 15% of that
                                      over its steady window (marks 1 and 2), at TT
                                      with extracted wires, from a gate-level run of
                                      the workload test in Verilator.
``check``       ``check_floorplan``   Utilization, core shape, macros, keep-outs, pin
                                      sides, layers, SLVT share (at most 35%), the
                                      staging file's box (at most a fifth of the core)
                                      and the scan chains traced from pin to pin.
==============  ====================  ==================================================

``make check-views`` runs three more checks on the hand-off views, which
sign-off does not judge: the LEF's outline and pins against the final
database, with a first line that names its generator (``check_lef.py``,
seen to fail on an abstract without that line), every port with its
direction, capacitance
and arcs in both Liberty files (``check_liberty.py``), and the port slack
of a wrapper timed with each Liberty file against the block's own, within
16 ps (``view_timing.tcl`` and ``compare_port_slack.py``). The
integration notes give how the views are made and how each check was seen
to fail. ``make power`` reports power for hand-off and judges nothing, as
do ``make clock-latency``, ``port-budgets``, ``pin-map`` and
``known-risks``, which give the integration notes their figures. Each of
these fails on a missing database, SPEF or view, and ``pin_map.py`` and
``port_budgets.py`` were seen to fail on a file without pins or slack.

Port skew has no script of its own. In a flat block every port register
sits in the one level, and sign-off's clocks check already holds each of
them near the mean clock arrival of the port registers.

``scan_out`` is not among the control outputs of the four-state run. In
functional mode each bit shows the last flop of a chain, mostly data
registers without a reset, and it carries nothing there. The data outputs
(``shd_rsp_data``, ``l2_req_addr``, ``cfg_rdata``) stay X until traffic
loads them, and the run only reports them.

The project's own gate-level runs (scan shift, four-state, idle power)
use the kit's RVT cell models, copied at run time under the LVT and SLVT
names, and give every flop a clock-to-output delay of 20 ps. Without it a zero-delay netlist behind a clock tree lets some
flops take their new data a cycle early. The fakeram_256x128 model in
``tb/`` writes plainly, where the kit's ORs each write into the old word.

Each script was seen to fail on a broken input: a chain cut, one chain
rewired into another and one chain three flops short (scan); a missing
reset term ahead of the ``l2_req_valid`` flop (four-state); the root
clock gates forced open, which gave 17.3% (idle power); and for each, a
missing netlist, a compile error and a time-out. The floorplan check was
seen to fail on a database with one SI rewired, one with its lockup latch
removed and one whose chain ends on a synchronizer's first stage.
