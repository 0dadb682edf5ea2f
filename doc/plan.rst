Kidlington-VTU specification
============================

Kidlington-VTU is the volume-texture address and trilinear filter unit of
one shader core. It turns each pixel's (u, v, w) coordinate into the
eight texels of a 2 x 2 x 2 footprint, reads them through a 16 KB two-way
cache, and blends them into one RGBA8 colour. The block is hardened flat
in ASAP7 at 1.1 GHz with nine SRAM macros. What is seen at its ports and
registers is in the interface page; this page says how the block is
built, and derives its sizes, latencies and margins.

Overview
--------

A quad flows through nine units, each a module of its own:

==============  ================  ===================================================  =====
Unit            Module            Work                                                  Cycles
==============  ================  ===================================================  =====
input           ``vtu_shd_in``    request register, quad credits                        1
address         ``vtu_addr``      level, fixed point, wrap, bricks, level start lines   4
coalescer       ``vtu_coalesce``  distinct lines, passes, tap maps, slot order          3
tag             ``vtu_tag``       tag lookup, victim, L2 requests, tag walk             2
queue           ``vtu_queue``     pending-quad queue, one row a pass                    0
data            ``vtu_data``      fills, bank reads, bank output registers              2
staging         ``vtu_stage``     staging register file, lane scheduling                2
lanes           ``vtu_lane``      x, y and z blends                                     3
response        ``vtu_rsp``       colour collection, response register                  1
==============  ================  ===================================================  =====

The fixed stages add up to 18 cycles. Beside the pipeline sit ``vtu_regs``
(descriptors, counters, CTRL and the core side of the register port),
``vtu_cfg_port`` (the clk_cfg side), and ``vtu_clkctl`` (reset
synchronizers, activity tracking and the root clock gates). Two port
registers, ``vtu_l2_req`` for requests and ``vtu_l2_fill`` for fills,
stand between the L2 pins and the cache (see L2 port registers below).
SRAMs, clock gates and synchronizers sit behind the wrappers
``vtu_sram_bank``, ``vtu_sram_tag``, ``vtu_sram_queue``, ``vtu_icg`` and
``vtu_sync``.

The parameter ``LANES`` (1 or 2) sets the number of filter lanes. With two
lanes the block filters a quad in two cycles, which matches the cache's
rate of one quad every two cycles.

With two lanes an all-hit stream runs at one quad every two cycles when
every quad meets these conditions, with taps of weight 0 not counted:

- the quad needs at most four lines, at most two of each set parity,
- no bank supplies more than two of its words,
- the taps of each pixel lie in at most two words.

With one lane such a stream runs at one quad every four cycles.

Cycle counting
~~~~~~~~~~~~~~

Cycle 0 is the cycle in which ``shd_req_valid`` and ``shd_req_ready`` are
both high. On an idle unit a quad that needs one line, with every lookup a
hit, then moves as follows:

=====  ======================================================================
Cycle  Event
=====  ======================================================================
1      request register holds the quad; address stage 1 reads the descriptor
5      address output buffer holds the quad
8      coalescer output holds the first pass
8      tag macros read
9      tags compared, victim chosen, row registered
10     row at the queue head; bank macros read
11     bank outputs registered at the end of the cycle
12     staging file written at the end of the cycle
13     staging file read into the lane input registers
14-16  x, y and z blends
17     response register loaded at the end of the cycle
18     ``shd_rsp_valid`` high
=====  ======================================================================

With LANES = 2 the second pair of pixels reads the staging file one cycle
later, so the quad above answers in cycle 19. The latency of an all-hit
quad of one pass is

    18 + (lookup cycles - 1) + (bank read cycles - 1) + (4 / LANES - 1)
    - overlap

where the overlap is explained under the data unit. A lookup cycle reads
one even and one odd set. A bank read cycle reads one word from each bank.

Latency
~~~~~~~

Let R be the cycle of the pass's last bank read. The staging file is
written two cycles later, the lanes read the quad's pixels in the
following 4 / LANES cycles, and the response comes five cycles after the
first lane read, so an all-hit quad of one pass answers in

    18 + (R - 10) + (4 / LANES - 1) cycles.

The row reaches the head in cycle 10 with the slots of its first lookup
ready, and each later lookup makes its slots ready one cycle after the
one before. Every line gives at most one word to each bank, and a pass
holds at most eight lines, so no bank reads more than eight words, and a
pass looks up at most eight sets of one parity. Since a bank reads a ready
slot in the cycle it becomes ready unless it is busy with an earlier one,
R is at most 10 + 7. The worst one-pass all-hit quad therefore answers in
18 + 7 + 1 = 26 cycles with two lanes and 28 with one. Example (design
review case N1): eight lines in eight even sets, each giving one word
from bank 0 and one from bank 1, are read in cycles 10 to 17, one line a
cycle right behind its lookup, so R = 17 and the quad answers in cycle 26.

The requirement's limit of 28 cycles covers an all-hit quad of one pass
on an otherwise idle unit and, with two lanes, every quad of a sustained
all-hit stream that meets the throughput condition of the overview. Split
quads follow the bound below.

A quad that is split into passes is bounded by the lookup rate of the four
tag macros. For such a quad R is the last read of its last pass. With C
lookup cycles over all its passes, all hits and an otherwise idle unit,
it answers within

    18 + C + 7 + (4 / LANES - 1) cycles.

Two delays come on top of the one-pass case. The coalescer spends a cycle
cutting the first pass, so the first lookup is in cycle 9. A later pass
whose first lookup finds the head busy waits in the tail register. If its
lookups are done while the pass ahead still reads, it is written into the
queue macro, and in the worst case that write falls in the cycle before
the head pops. The pass then reaches the head three cycles after the pop,
through the macro read and the prefetch buffer. A pass that takes this
path reads at most four words from any bank, so its reads end up to nine
cycles after its last lookup, and R is at most 9 + (C - 1) + 9.

The coalescer needs three cycles to cut and send each further pass (two
for the last), so a pass of one or two lookups can leave the tag macros
idle for a cycle or two. In the quads where this happens the last pass
ends its reads sooner after its last lookup by at least as many cycles,
and the bound holds for them as well.

Example: four pixels of a 16 x 64 x 16 texture split into passes of eight
and four lines with three and two lookup cycles (C = 5), looked up in
cycles 9 to 13. The second pass is complete in the tail register in cycle
15 while the first still reads, is written into the macro, reaches the
head in cycle 19 and reads until cycle 22. The quad answers in cycle 31
with two lanes and 33 with one, which is the bound.

Each z plane of a pixel holds at most two lines of each set parity, and a
quad has at most eight planes, so C is at most 16 and no split all-hit
quad takes more than 42 cycles with two lanes or 44 with one. Sixteen
lines in sixteen even sets, eight a pass, give C = 16 and answer in cycle
35 with two lanes. Misses add the L2's latency and one cycle for every
tag write that delays a lookup.

Miss latency
~~~~~~~~~~~~

A quad of one pass and one lookup whose single line misses, on an
otherwise idle unit, moves as follows, with L the L2's latency from the
request handshake to the fill handshake:

======  =====================================================================
Cycle   Event
======  =====================================================================
9       tags compared, miss found
10      pass's misses pushed into the miss buffer
11      line sent to the request register
12      ``l2_req_valid`` high
12 + L  fill taken into the fill buffer
13 + L  fill written into the four banks
14 + L  bank macros read
23 + L  ``shd_rsp_valid`` high (LANES = 2)
======  =====================================================================

With the 20-cycle L2 of the bench this is cycle 43 with two lanes and 45
with one. The request register loads at the same edge as the tag unit's
own request flop did, so it adds nothing, and the fill buffer adds one
cycle against a write straight from the pins. The later fills of a pass
follow at best one every two cycles, because the fill port is shut in the
cycle after a fill is taken and the banks are read in the cycle after a
write.

Cycle budget
~~~~~~~~~~~~

At the slow corner a 909 ps cycle leaves about 790 ps of logic between
flops once the 27 ps setup uncertainty, 5% derate, clock-to-output and
setup are taken off. A stage that starts at an SRAM output has about
560 ps, because the macros' clock-to-output is 218 ps plus a 10% derate
for their typical-only timing. The stages are cut so that the longest
logic in any one of them is a 34-bit add with a small mux in front, a
27-bit compare followed by the victim choice, or one 9 x 8 multiply and
add of a blend.

The L2 ports leave 500 ps outside the block in each direction, so fewer
than 400 ps are left inside. Every L2 output therefore comes straight
from a flop, and each L2 input reaches only the flops of its own port
register beside the pins: ``l2_req_ready`` the load enables of the
request register, ``l2_fill_valid`` the fill buffer's full and ready
flags, and ``l2_fill_data`` the buffer's data inputs. The data banks ask
50 ps of hold at the fast corner, which the paths straight from the pins
(0 ps minimum input delay) missed in run 06, so the banks are written from
the fill buffer only.

Internal records
----------------

These are the records passed between units. Field positions are given
where a record is stored in a memory or crosses a module boundary as a
vector; bit 0 is the least significant.

Address record
~~~~~~~~~~~~~~

``vtu_addr`` writes one address record a quad into its six-entry output
buffer, and ``vtu_coalesce`` takes it with a valid/ready handshake. For
each pixel p:

======================  =========  ======================================================
Field                   Bits       Meaning
======================  =========  ======================================================
``start``               34         first line of the pixel's level
``level``               4          effective level L
``ex``, ``ey``          4, 4       log2 of the level's bricks in x and y
``bx``, ``by``, ``bz``  9, 10, 10  brick of the first tap (i0x >> 2, i0y >> 1, i0z >> 1)
``xlow``                2          i0x bits 1:0
``code_x/y/z``          2 each     where the second tap lies (below)
``frac_x/y/z``          8 each     weights, 0 where the axis is clamped or has size 1
======================  =========  ======================================================

and for the quad ``mask`` (4) and ``tag`` (13). The record is 445 bits.
Pixel p occupies bits 107p+106 to 107p, with ``start`` in 33:0,
``level`` 37:34, ``ex`` 41:38, ``ey`` 45:42, ``bx`` 54:46, ``by`` 64:55,
``bz`` 74:65, ``xlow`` 76:75, ``code_x`` 78:77, ``code_y`` 80:79,
``code_z`` 82:81, ``frac_x`` 90:83, ``frac_y`` 98:91 and ``frac_z``
106:99 of that field. The mask is in bits 431:428 and the tag in 444:432.
The second-tap code of an axis is:

====  ========================  ===================================================
Code  Name                      Second tap
====  ========================  ===================================================
0     next texel                first tap + 1, in the same brick
1     next brick                in the next brick along the axis (first + 1)
2     wrapped to another brick  in brick 0 along the axis (repeat at the far edge)
3     wrapped inside the brick  at the start of the same brick
====  ========================  ===================================================

An axis whose weight is 0 (clamped, or size 1) gets code 0 when the first
tap's next texel lies in the same brick, and code 3 otherwise, so both
taps always lie in one line and the two z planes always differ in
parity. The second tap's low bits follow from the code: in x,
``x1[1:0] = xlow + 1`` for code 0 and 0 otherwise; in y and z the first
tap's bit 0 is 0 for code 0 and 1 otherwise, and the second tap's bit 0 is
its inverse.

A second tap of weight 0 still gets its place, but no bank word is read
for it. The second x tap can lie in the other word of the line (code 3 at
a brick's last texel, or code 0 from ``xlow = 1``), and the second z plane
always lies in the other bank pair, so reading them would cost bank cycles
for texels that the lanes multiply by 0.

Pass record
~~~~~~~~~~~

``vtu_coalesce`` sends one pass record a pass to ``vtu_tag`` (valid/ready):

==================  ====  ==============================================================
Field               Bits  Meaning
==================  ====  ==============================================================
``slot_valid``      8     slots 0 to n-1 are valid, n from 0 to 8
``slot_line``       8x34  line address of each slot, ascending with the slot number
``slot_lookup``     8x3   lookup cycle of the slot's set, counted within its parity
``lookups``         4     lookup cycles for the pass, max over both parities
row fields          254   as in the pending-quad row, with ways and fill flags 0
==================  ====  ==============================================================

Slots of one set carry the same lookup number. Within each parity the
lookup numbers run 0, 1, ... in any order of sets.

Pending-quad row
~~~~~~~~~~~~~~~~

One row a pass, 254 of the 256 bits of the queue macro (bits 255 and 254
are written 0):

=========  ===================  ==================================================
Bits       Field                Meaning
=========  ===================  ==================================================
95:0       ``frac``             pixel p: x in 24p+7:24p, y 24p+15:24p+8, z 24p+23:24p+16
159:96     ``slot``             slot j in 96+8j+7:96+8j: way (bit 7) and set (6:0)
167:160    ``fill``             bit j: slot j waits for its fill
175:168    ``pass_code``        pixel p in 168+2p+1:168+2p: 0 absent, 1 whole, 2 plane of the first z tap, 3 plane of the second z tap
239:176    ``tap_map``          pixel p in 176+16p+15:176+16p, below
240        ``last``             last pass of the quad
253:241    ``tag``              the quad's tag
=========  ===================  ==================================================

A pixel's tap map holds ``xlow`` in bits 1:0, ``code_x`` in 3:2,
``code_y`` in 5:4, ``code_z`` in 7:6 and the line mask in 15:8. Bit j of
the line mask is set when the pixel uses slot j in this pass.

Slot ``{way, set}`` is also the address of the line's words in the four
data banks, so the data unit needs no other table.

Locating a tap
~~~~~~~~~~~~~~

A pixel uses one or two bricks along each axis: two for codes 1 and 2, one
for codes 0 and 3. In a pass with pass code 2 or 3 it uses one z plane
only. Its lines, in address order, are the bricks in the order
``(z, y, x)``, most significant first, where along each axis the second
tap's brick comes first for code 2 (it lies at a lower address) and
second for code 1. The pixel's r-th line in that order is the slot of the
r-th set bit of its line mask, counted from bit 0.

Tap (a, b, c) (first or second tap in x, y and z) then lies in word
``k = 2 x_a[1] + z_c[0]`` of its line, at texel ``x_a[0] + 2 y_b[0]`` of the
word. Example: xlow = 3 with code_x = 1, code_y = 0, code_z = 1, pass code 1:
two x bricks, one y brick and two z bricks, four lines in the order
(z0, x0), (z0, x1), (z1, x0), (z1, x1). The x taps use words
2 + z[0] (x0 = 3) and z[0] (x1 = 0).

Pass rules
~~~~~~~~~~

A pass holds at most 8 distinct lines and at most 2 lines of one set, so
that all its lines can be resident together. A pixel is split between
passes only at whole z planes. One z plane of one pixel needs at most four
lines, at most two of one set, because its two x bricks are adjacent lines
of different parity. A quad whose pixels are all masked sends one pass
with no slots. The quad's last pass has ``last`` set.

The coalescer takes pixels in order 0 to 3. It places a pixel whole in
the current pass when the lines that it adds keep the pass within the
rules. Otherwise it places the plane of its first z tap if that fits,
closes the pass, and continues with what is left of the pixel in a new
pass. Line order within each pass is ascending, which makes the line
masks above well defined.

Units
-----

Input (vtu_shd_in)
~~~~~~~~~~~~~~~~~~

The request register takes a quad when ``shd_req_valid`` and
``shd_req_ready`` are high. ``shd_req_ready`` is a register output. It is
high when a quad credit is free and the block accepts requests (out of
reset, tag walk done, no invalidation pending). There are six credits, one
for each entry of the address output buffer. A credit is taken when a
quad is accepted and returned when the coalescer takes the quad's address
record, so the address pipeline never stalls.

The ready flop is loaded from the next credit count and from the next
state of the accept enable, which ``vtu_regs`` computes from its own next
state and passes on unregistered. Ready therefore falls in the cycle after
a CTRL invalidate reaches the core, as it would from a flop in
``vtu_regs``, and no quad is taken from then until the walk is done.

The request register loads in every cycle in which ready is high, whether
or not a quad is offered. Its enable is the ready flop, so
``shd_req_valid`` drives only the credit count, the valid flop and the
activity logic of ``vtu_clkctl``, instead of 420 enables. The address unit
uses the data only in a cycle with the valid flag set. While idle the
shader core holds the port still, so the extra loads cost no power.

Address (vtu_addr)
~~~~~~~~~~~~~~~~~~

Four stages. The first reads the descriptor (a combinational mux in
``vtu_regs``) and decodes the FP32 fields. The level and fixed-point
arithmetic follow the interface page exactly. The level start is
computed without an adder tree: the exponent ``e_l = ex_l + ey_l + ez_l``
falls by at least 1 per level until it reaches 0, so the terms with
``e_l > 0`` are distinct powers of two and are ORed, and each level with
``e_l = 0`` adds 1. A six-entry buffer holds finished records.

The head of the buffer is the output register, which the coalescer reads
directly. The five records behind it wait in slots (``slot0`` to
``slot4``) written under a one-hot write select. When the coalescer takes
the head, the output register loads the oldest slot through a one-hot
AND-OR mux, or the new record if no slot is full. A pop therefore moves
445 bits, not the whole buffer, and only the output register's enable
depends on the coalescer's ready. A push writes the selected slot in any
case, and only the count and the select decide whether it is kept.

Coalescer (vtu_coalesce)
~~~~~~~~~~~~~~~~~~~~~~~~

Two lines of one quad are equal exactly when their level and brick
coordinates are equal, because levels occupy disjoint line ranges. The
coalescer therefore compares brick coordinates per axis (eight values per
axis) and levels, instead of 34-bit addresses. It builds the distinct
lines, their sets and their order from these matrices, splits passes by
the rules above, and emits the pass record. It stalls locally while it
sends a split quad's passes.

The line of each of the 32 candidates (its pixel's level start plus its
x, y and z brick offsets) is summed from the quad register into a
candidate line register of 32 x 34 bits. That register reloads every
cycle, and the quad register changes only when a quad is taken, so the
lines reach it at the same edge as the quad's first pass reaches the pass
register. A slot line is then a one-hot AND-OR select of the candidate
lines, where run 09 formed it in the last cycle as a selected start plus
a selected offset through a 34-bit adder (20 cell levels, -65.2 ps at SS).
The select is exact because a valid pass gives each slot one candidate
or none; the assertion ``slot_one_candidate`` checks that in every bench
run.

Tag (vtu_tag)
~~~~~~~~~~~~~

The tag macros are single-port, one per way and set parity. A lookup
cycle reads one even set and one odd set, both ways each, for every slot
whose lookup number is that cycle. All slots of a pass in one set are
compared against that single read; the victim is chosen after the
compares and is never a way that the pass uses. One slot that misses
takes the LRU way unless the pass hits the other way; two slots that miss
in one set take way 0 (lower slot) and way 1. LRU bits (128) are flops.

A lookup whose set matches an allocation that is not yet written into the
macro takes the forwarded new tag. A tag write takes the macro's port for
one cycle, so a lookup of that parity waits a cycle behind it.

When a pass's lookups are done, its missing lines are requested from the
L2 in slot order, one request a cycle, so the k-th fill returned for the
pass belongs to its k-th slot with a fill flag. The tag unit hands a line
to the request register in any cycle in which that register's space flag
is set. Each looked-up slot adds 1 to the hit or the miss counter.

After a core reset, and for a CTRL invalidate once the unit is empty, a
walk writes every entry of the four tag macros invalid in 64 cycles and
clears the LRU bits.

The tag unit's ready leaves out ``walk_start``. ``vtu_regs`` raises it
only once no quad is in flight and takes none until the walk has ended,
so no pass is offered while it is high; the assertion
``no_pass_at_walk_start`` checks that in every bench run. On run 09 the
term put ``vtu_regs``'s state on the ready path from the tag unit through
the coalescer into the address unit's output register (127 endpoints,
-25.6 ps at SS).

Queue (vtu_queue)
~~~~~~~~~~~~~~~~~

The queue holds up to 64 rows in the 64 x 256 macro, one row a pass, plus
the row in lookup and the row at the head in registers. A row enters the
queue when its first lookup is done. When the queue is empty and the head
is free, that row goes straight to the head, and the results of its later
lookups are written into the head register as they come. Otherwise the
row waits in the tail register until its lookups are done and is then
written to the macro. The single port is written once and read once a
pass, so at full rate it is busy every cycle.

Data (vtu_data)
~~~~~~~~~~~~~~~

The data unit works on the head row. It writes the pass's fills into all
four banks at slot ``{way, set}`` as they come out of the fill buffer (the
k-th fill to the k-th flagged slot), and reads for each bank, every cycle,
the word of the lowest slot that is ready and still needed. The words
that a pass needs (``head_need``, one bit a slot and bank) are decoded by
``vtu_tapdec`` as the row is loaded into the head: every word that holds a
tap of the pass, leaving out the second x tap of a pixel whose ``frac_x``
is 0 and the second z plane of one whose ``frac_z`` is 0. Their staging
entries keep whatever they held, which the lanes multiply by 0. A slot is
ready when its lookup is done and, if it waits for a fill, the fill is
written. Reads of the slots found by the first lookups start while the
later lookups of the same pass go on: this is the overlap in the latency
sum. The 512 bank output bits are registered.

A fill is written only in a cycle with no bank read, which a flop
(``write_open``) predicts one cycle ahead from the head row: all lookups
done, a fill still owed, no pop, no write, and at most one read left for
each bank. The write needs ``write_open`` and a full fill buffer, and its
slot is the lowest flagged slot not yet filled, so the banks' ``we``,
``ce``, address and data all come from flops or from logic on flops.

L2 port registers (vtu_l2_req, vtu_l2_fill)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request register has an output entry, which drives ``l2_req_valid``
and ``l2_req_addr`` from its flops, and a second entry behind it. A line
from the tag unit goes into the output entry when that entry is empty or
is taken by the L2 in the same cycle, and into the second entry when it is
not. The second entry moves to the output at the next handshake. The
space flag is a flop, set while the second entry is empty, and the tag
unit sends a line only while it is set. While the L2 stalls, the register
therefore holds at most two requests, and neither is lost or overtaken.

The fill buffer takes ``l2_fill_data`` in every cycle in which
``l2_fill_ready`` is high. It holds a fill when ``l2_fill_valid`` was high
too, and then ``l2_fill_ready`` is low from the next cycle until the data
unit has written the fill. The data register has no ``l2_fill_valid`` in
its enable, which keeps the pin off its 512 enables. The core reset clears
the valid flags of both registers, the space flag and ``l2_fill_ready``,
and ``l2_fill_ready`` stays low during the tag walk.

===============  =========================================  =====
Module           Register                                   Flops
===============  =========================================  =====
``vtu_l2_req``   output entry (valid, address)              35
``vtu_l2_req``   second entry (valid, address)              35
``vtu_l2_req``   space flag                                 1
``vtu_l2_fill``  fill data                                  512
``vtu_l2_fill``  full flag, ``l2_fill_ready``               2
===============  =========================================  =====

The request register replaces the tag unit's 35 request flops, so the
block gains 550 flops. No region holds the two registers. Their pins
should pull them to the north edge, which the next routed run must
confirm.

Staging (vtu_stage)
~~~~~~~~~~~~~~~~~~~

Sixteen entries of four texels in flops: two halves of four pixels, and
two entries a pixel keyed by z parity. A texel of an entry of parity p
comes from bank p or bank p + 2, at one of four positions, so each texel
has eight write sources. Entry texel ``a + 2b`` holds tap (a, b) of the
plane. A quad takes a half at its first pass's first write, and its
passes all write the same half, which reassembles split footprints. The
lanes never stall: once the quad's last write is done, its pixels are
read in order, LANES a cycle, so the cycle of a half's last read is known
in advance, and the data unit may start a new quad in a half whose last
read comes no later than the new first write.

The selects of the file are registered and kept small, because run 06
failed the slew limit on them. Each texel holds its write source as a
one-hot select of eight bits, cleared when its tap is not written. Texels
(a, 0) and (a, 1) of an entry share these flops with the words swapped,
which leaves 128 select flops of 64 loads each. The read selects are
decoded from the schedule's next state, with the entry swap folded in, and
registered four times for each lane, once for every 64 bits of its texels.
Yosys merges registers that load the same signal, so two of the copies hold
the complement and two are decoded from a second, inverted copy of the
schedule state.

Lanes (vtu_lane)
~~~~~~~~~~~~~~~~

Each lane takes one pixel a cycle: eight texels and three weights in its
input register, then x, y and z blend stages. A blend is computed as
``A + (((B - A) * f + 128) >> 8)`` with an arithmetic shift, which equals
the interface page's formula bit for bit and needs one signed 9 x 8
multiplier instead of two.

Response (vtu_rsp)
~~~~~~~~~~~~~~~~~~

Collects the four colours, zeroes masked pixels, and loads the response
register. Responses leave in request order because passes are served in
order.

Clocks, resets and power
------------------------

``clk_core`` clocks everything except the clk_cfg side of the register
port. Each domain has a reset synchronizer (asynchronous assertion,
synchronous release); every other flop has a synchronous reset or none.
In scan mode the synchronizers are bypassed.

Four root clock gates, one for each unit group (front end: address and
coalescer; tag and queue; data and staging; lanes and response), are
enabled from activity in ``vtu_clkctl``. A group's clock runs from the
cycle after a quad is in flight, a request is offered, the tag walk is
asked for or runs, or the core is in reset, until eight cycles after the
last of these. The enable comes straight from a flop (``clocks_running``),
because the gates are clocked ahead of the flops they feed and an enable
decoded from ``shd_req_valid`` in the same cycle would reach them too late
(runs/04_clock_gates.rst). The request register, the register file and
the clock control stay on the free-running clock, so a quad accepted while
the gates are closed waits in the request register for the one cycle they
take to open. The SRAM clock pins are not gated; their ``ce`` pins are low
when idle. There are no other clock gates: the flops keep their enable
muxes. In scan mode the gates' test inputs hold them open.

Sizes and floorplan
-------------------

Synthesis of the full RTL with two lanes gives 126,094 cells (run 05),
15,586 um2 of standard cells, and the scan swap brings them to
16,877 um2. With 7,525 um2 of macros, a starting utilization of 54% asks
for a core of 45,256 um2, which at 1.3 to 1 is 242.6 x 186.6 um (rounded
to whole sites and rows). The die adds eight rows of margin on each side
for the pins. That outline was taken at RTL freeze and is now fixed in the
floorplan stage as numbers: a core of 242.568 x 186.570 um and a die of
246.888 x 190.890 um, or 47,128 um2 against the goal of at most
47,200 um2. Closure changes to the netlist therefore no longer move the
die or the macros. The flops keep their enable muxes (no clock gates below the
four root gates), which costs 18,600 cells against the 107,468 of run 04.

=================  =====  ===============  ==============================================
Macro              Count  Size (um)        Place
=================  =====  ===============  ==============================================
fakeram_256x128    4      16.72 x 84.0     north edge, centred, MY and R0 around two channels
fakeram7_64x256    1      33.25 x 46.8     north-west corner, MY
fakeram7_64x28     4      14.63 x 6.0      north-west corner below the queue, MY
=================  =====  ===============  ==============================================

The fakeram pins lie on the left edge of each macro. The banks stand as
MY, channel, R0, MY, channel, R0, so each pair turns its pins into a
shared channel, and the bank output registers sit at the channel mouths
above the staging file. The queue and tag macros turn their pins east,
towards the tag and coalescer logic, next to the L2 request pins. The
shader pins take the west edge, the L2 pins the north edge, and the
register port, clocks, resets and scan pins the south edge.

The staging file's cells are fenced in an exclusive region on the core's
centre line below the banks. The floorplan sizes the region for 55%
density and makes it square where the height allows, with its top edge
20 um below the banks, which leaves room for the bank output registers
and the wires from the banks' pins to the fence. In run 06 this put
3,067 um2 of staging cells in a fence of 74.7 x 74.7 um. The floorplan
stops with an error if the region would exceed a fifth of the core. The
file's placed box is 12.3% of the core on run 09's final database,
against the limit of a fifth. The lanes are left to the placer.

The power grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7
straps at 21.6 um to stitch M6 to M8, M8 straps at 10.8 um and M9 straps
at 21.6 um, with the block's power pins on M9. Macro grids tie the
macros' M4 supply pins to M5. The tag macros draw about ten times the
power per area of the other macros, so the west column gets two more M7
pairs over its full height, and the tag macros have their own grid with
M5 straps at 1.8 um and M6 straps at 2.7 um in place of the core straps
(runs/07_grid.rst). Signals use M2 to M7.

Global routing reserves a quarter of the tracks of M2 to M7, the
platform's value, which ORFS sets in the floorplan step that the
project's own replaces; up to run 10 it reserved none. With the reserve,
the band under the bank row, through which every wire between the
pockets of logic among the banks passes and where the coalescer lies,
no longer fits without detours (runs/11_routability.rst).

The clock tree starts at one BUFx16f next to the ``clk_core`` pin, whose
short trunk feeds the four root gates and the free-running registers.
Each root gate is an ICGx4 cell placed at the centre of its flops, and
the tree below it uses BUFx16f and BUFx12f only, with 20 flops a leaf at
most. The earlier gates get buffers ahead of them until the four branch
means line up, and each SRAM gets its own tap from the free-running tree
at 25 ps before that mean, which gives its inputs hold and its read data
setup. In run 07 this put the gated flops at 368 to 382 ps at SS
(placement estimate) and the SRAMs within 7 ps of their target, against
516 to 523 ps in run 06. Since port budgets count from the mean arrival
with 5% OCV on each side and no common path, every 100 ps of insertion
costs a port path 10 ps.

The back end repairs setup to 40 ps and slew and capacitance to 20% inside
their limits. On run 06, sign-off's extracted setup slack lay below the
global-route estimate by a median of 8 ps and by 24 ps or more on a tenth
of the endpoints, and the extracted slew was 1.15 times the estimate at
the median on the pins that broke the limit. On run 09, repaired to 25
ps, the coalescer's select paths lost 55 ps to extraction. Hold is repaired to 15 ps,
since a block timed flat inside the top reads hold a few picoseconds
worse than alone. After global routing and in the ECO, hold repair stops
at half a percent of the instances added as buffers: on run 15 it went on
adding a buffer an iteration without changing the slack, and the routed
ECO repairs what it leaves (runs/16_routed.rst).

Lane count
~~~~~~~~~~

The plan sets ``LANES`` to the value whose block comes nearest 50,000
placed cells. One lane gives 99,617 cells at synthesis and two give
119,122 (run 02), so one lane is nearer, but both lie far above the
estimate because the address unit's output buffer, the coalescer and the
staging file are larger than planned. One lane halves the filter rate to
one quad every four cycles, which misses the quad-interval goal of two
cycles. ``LANES`` therefore stays at 2, and cutting the large units is
open work.

Routed ECO
----------

The routed block is signed off as the flow leaves it (``make gds``).
The scripted ECO described here repaired port skew, slew, setup and hold
on run 19's routed block (runs 20 to 22). Its scripts stay in ``flow/``
(``eco_clock.tcl``, ``eco.tcl``, ``eco_common.tcl``, ``eco_hold.tcl``,
``eco_route.tcl``, ``eco_route.sh``, ``spef_nets.py``, ``wire_shorts.tcl``,
``wire_shapes.py`` and ``flow/tests``), outside the build and CI, and run
at commit 50bf916 with ``make eco`` there.

The ECO works in one to three rounds (``ECO_ROUNDS``, one by default),
each in a folder of its own (``build/vtu/eco``, ``eco2`` and ``eco3``)
and each repairing what the round before left, on sign-off's extraction
of that round's database. The first round starts from ``6_final.odb``,
which the ECO never writes, so a new ECO starts from the routed block
again.

Each round starts with the clock ECO (``flow/eco_clock.tcl``). Sign-off
holds every register on a port path within 45.5 ps of the mean clock
arrival, and on run 19 the fill buffer's registers under the north fill
pins came 33 ps after it, because their leaf buffers hang on level-4
nets that run 50 to 110 um north from the middle of the die
(runs/20_clock_eco.rst). The session times the block on the global
routes' estimate, which put the fill buffer within 2 ps of the offset
that extraction gives. A leaf with eight or more port registers more
than 25 ps after the mean gets a BUFx16f of its own at the centre of its
group of leaves, fed from the net at the input of its parent buffer
(repair buffers named ``wire*`` passed over), and buffers left without
loads go. A single late port register moves to the nearest leaf of the
same clock gate, within 45 um, whose registers arrive within 10 ps of the
mean. The session writes the estimate of the nets it changed as a SPEF.

The data ECO times against sign-off's extraction of the round's
database, made before the clock ECO (``signoff run ... --only
parasitics`` into ``build/signoff/eco-extract``, or the folder given as
``ECO_EXTRACT``, then ``eco2-extract`` and ``eco3-extract``).
``flow/spef_nets.py`` replaces the nets that a session changed by their
estimate, in one file, since a second ``read_spef`` drops what the first
annotated (the first try read two files and timed every other net
without wires). Each session reads it with the SDC read between two reads
of the SPEF, as sign-off does. The data ECO runs in four OpenROAD
sessions, each writing a database in the round's folder, and its routing
session routes the clock ECO's nets too:

==============  =========================================  ===================
Session         Repairs                                    Loaded
==============  =========================================  ===================
``eco_clock``   leaves of late port registers              SS, ``func``,
                                                           estimated wires
``eco_1``       slew misses first (a stronger driver or    SS and FF, ``func``
                a buffer), then slew and capacitance with  with scan freed
                10% in hand, setup with 10 ps, hold with
                15 ps
``eco_2``       the same, on ``eco_1``'s estimate of the   as ``eco_1``
                nets it rerouted
``eco_3``       hold, what sign-off would fail             FF, ``func``
``eco_4``       hold, what sign-off would fail             FF, ``shift``
``eco_route``   detailed routing of every signal net from  none
                its guides (or, with ``ECO_HELD_ROUTE``,
                of the nets without wires, then a check
                for shorts); antennas, fill
==============  =========================================  ===================

The hold sessions exist because sign-off times each mode at each corner
alone. The SDC puts a port budget's reference on the register nearest the
mean clock arrival, and with SS and FF loaded together that register is
chosen for both corners. In run 08 the shift mode then read 11.7 ps more
hold at FF on the shader data inputs than with FF alone (+10.1 against
-1.6 ps). In shift mode the clock gates' test enables are held at 1,
which OpenSTA passes no edge through, so ``eco_4`` frees ``scan_mode``
to time the gated registers as sign-off does.

In each repair session a pin that hold repair leaves below 0 ps gets a
buffer of its own. Cells that kept their footprint (threshold swaps
included) are locked while the new and resized ones are legalized, the
nets whose pins changed lose their wires, and the global router routes
them incrementally. The last session routes, repairs antennas and puts
the fillers back with the masters they had. The stage fails on a Tcl
error, on an SDC name that matches nothing, on an unconstrained endpoint,
on any routing violation or antenna left after five passes, and on an
unrouted net. Its result passes through ORFS's final report and GDS merge
in the round's folder, and the last round's is copied to ``final.odb``,
``final.gds`` and ``final.v``, which sign-off and our own scripts read. A
new route puts the routed block back into ``final.*``.

The resizer times the nets it changes without wires, because the
placement estimate cannot be mixed with a SPEF, so a repair that buffers
or resizes a long wire looks better than it is. Each data session
therefore ends with the global routes' estimate of the nets it rerouted
(``estimate_parasitics -global_routing -spef_file``, one file per OpenSTA
corner, ``eco_1_slow.spef`` and ``eco_1_fast.spef``), which the next
session reads in place of their old wires; nets that the estimate leaves
out keep their extracted parasitics, and ``spef_nets.py`` counts them.
Each data session also mends, before ``repair_design``, the slew misses
that it reads: a buffer or inverter driving pins over the limit becomes a
size with at least twice the drive, and any other driver gets a BUFx6f at
the centre of those pins. Timing after the ECO is judged by sign-off on
the new database.

The detailed router keeps the wires of every net that still has them and
routes only the nets without, but each of its passes still visits the
whole die, and track assignment covers every guide again. On two small
ASAP7 designs (440 and 5,900 nets) routed in scratch, an ECO route of
eight new buffers took 75 to 85% of the flow's own detailed route, and
the wires of the untouched nets were kept except for three to five nets
beside spacing markers that a reloaded database shows even without an
edit. On run 06 the router reached 38.7 GB a fifth of the way through its
first pass on four threads, and the flow's route of run 09 peaked at
44.8 GB. Before routing, the stage therefore waits until its own memory
and the free memory add up to 44 GB, and fails after two hours. With the
wires held (below), run 21's second round routed 2,773 nets in 16 min 39 s
at 29.7 GB, where run 20's full route took 1 h 33 min at 47.6 GB, but
that route left shorts. With the held wires as special boxes, run 22's
first held session routed 5,911 nets in 57 min at 45.7 GB.

On run 19 the router stopped ten minutes into its first pass with
DRT-1231, a pin without an access point, at the scan enable of a flop
that the ECO had neither moved nor rewired. With the wires of that pin's
neighbourhood destroyed, the next attempt passed it and stopped two
passes later at the scan input of another untouched flop. The router
builds the pins of a net that it reads with wires from the wire ends that
lie on a pin inside its window, and stops when none of that pin's access
points lies in the window. Run 20 therefore routed every signal net again
from its guides, which replaced the wires the ECO had been timed on and
cost 34 ps of setup.

A routing session that holds the wires instead (``ECO_HELD_ROUTE=1``,
then ``ECO_ROUTE_MODE=held`` in ``flow/eco_route.sh``) is not the default
yet. Every net that kept its wires is marked special for the session, so
that the router routes only the nets without. The router reads a special
net's special wiring alone (``io::Parser::updateNetRouting``), so each
held net gets its wire's segments, vias and patches as special boxes of
shape type STRIPE, which the router keeps as drawn; the patches come from
the block's DEF (``flow/wire_shapes.py patches``), since the wire path
iterator leaves them out. On run 21 the held nets kept their ordinary
wire, the router had no shape of them, and sign-off found 1,136 shorts
(``runs/21_held_route.rst``). Four more details were found by trials on
run 20's database and by run 21's third round:

- the held nets' guides are kept aside and put back afterwards, in their
  own order, since the router rejects a special net's guides (DRT-0218)
  and the global routes' estimate in the next round reads them;
- every pin's preferred access point is cleared first, or the router
  crashes when it writes the access points back (in
  ``dbITerm::setAccessPoint``);
- each held net's wire is detached for the session and attached again
  afterwards, since the router rewrites or drops the wires of special
  nets;
- pin access runs at the end, since the router writes access points only
  for the pins of the nets it routed, and the global routes' estimate
  places a pin at its access point: without them the next round's clock
  estimate read the latest port register 45.8 ps after the mean on clock
  wires that had not changed, and its clock ECO made that 96.3 ps. The
  clock ECO therefore also runs pin access first where pins lack access
  points, and fails when its edit leaves the port registers further from
  their mean than it found them.

A held wire cannot move, so the router cannot clear a violation between
it and a net that it routes (``runs/22_special_held.rst``). The session
therefore also routes again every held net whose M1, V1 or M2 wire lies
over a cell that the ECO added, resized or moved, or within two M2
tracks of its sides, and has no pin on it: on run 21's round 2 database,
held M2 wires over new and resized cells had caused 124 of the router's
194 remaining violations. A session that still ends with violations
writes the block and its violations and exits with status 3; the next
held session, at most three in all, routes the nets named in them again,
with every signal wire within 3 um of them, since a second
``detailed_route`` in one session stopped with DRT-0053. After the last
session, ``flow/wire_shorts.tcl`` compares every shape of the nets that
the held sessions routed with every other net's shapes on the same layer
and fails the session on any overlap; on run 21's round 2 database it
finds 36,279 overlapping pairs of shapes, on run 20's none, and on the
trial it found the same 124 pairs of nets as the router's short markers.
Pins and spacing are left to sign-off.

The default session routes every signal net again from its
guides (``ECO_ROUTE_MODE=full``), as run 20 did, and the same follows a
failed held session. Clock nets then keep their wires. Since such a route
moves the wires that a next round was timed on, ``make eco`` runs one
round unless ``ECO_ROUNDS`` (up to 3) asks for more. The experiments also
showed that the global router's incremental pass is needed: nets whose
wires are destroyed by hand get no guides and are left unrouted without a
warning.

Protocol models
---------------

Two Murphi models under ``model/`` were checked before the cache RTL was
written. ``make model`` runs them with Rumur (about four minutes); each is
also run once with its fix taken out, and must then fail.

``l2_link.m`` holds the line requests and fills between the VTU and the
L2 cycle by cycle: the request register with its space flag, the fill
buffer with ``l2_fill_ready``, the L2's queue and the core reset. Each
edge is one rule, in which the tag unit may send a line, the L2 picks
``l2_req_ready`` and whether to offer its next fill, and the data unit
may or may not have a free bank cycle. A fill that the VTU does not owe,
one out of order, or one taken while the buffer still holds another is an
error, and every owed line must be in exactly one place on its way. It
shows that the L2's response path must be reset together with the core:
with the L2 keeping its queue across a core reset, a fill owed from
before the reset arrives after it. Three more runs take out a part of the
port registers and must fail: the fill buffer kept over a core reset, and
``l2_fill_ready`` or the space flag computed from the state before the
edge rather than after it, which lets a second fill overwrite the first
or loses a request.

``tag_pipeline.m`` holds the tag, queue and data pipeline cycle by cycle:
the tag macros, LRU bits, pending tag writes, the compare stage with its
snapshot of the macros, the tail, queue and head rows, the line request
buffer, the L2's owed fills and the contents of the data banks. It uses
three sets (two even, one odd), three lines in one even set and one in
each other set, and six pass shapes, which is the smallest case in which
lookups of one parity take two cycles and a set must evict. It checks that
every fill lands in its own line's slot, that every read finds its own
line's data, and that the pipeline never stops. Without forwarding it
finds case R1 of the design review (a pass reads another line's data);
with requests sent in lookup order it finds case R2. Both counterexamples
are directed tests of the bench.

Writing the models settled three points that the plan had left open: the
tag write goes to the macro in the cycle after the compare, so the next
lookup of that parity waits a cycle and the lookup in between is
forwarded; a pass's requests are sent only after all its lookups, so the
fill flags are complete when its first fill comes back; and the data unit
writes fills only for the head pass once all its lookups are done. The
models leave out the address unit, the coalescer, the bank and staging
timing, and queues longer than one row; the bench covers those.
