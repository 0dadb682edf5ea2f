Kidlington-VTU interface
========================

The VTU takes quads of four pixels from its shader core, filters eight
RGBA8 texels around each pixel's (u, v, w) coordinate, and returns one
colour per pixel. This page gives everything that is seen at the ports
and registers: the formats, the arithmetic, the handshakes, and the
outcome wherever two requests meet on one address or resource. A
testbench built from this page alone must be able to check the block.

Ports
-----

Every port except the register port and the clocks is synchronous to
``clk_core``. Bit 0 is the least significant bit of every field.

========================  ===  =====  ======================================================
Port                      Dir  Width  Function
========================  ===  =====  ======================================================
``clk_core``              in   1      core clock, 909 ps
``clk_cfg``               in   1      register port clock, 4 ns, asynchronous to clk_core
``rst_core_n``            in   1      core reset, active low
``rst_cfg_n``             in   1      register port reset, active low
``shd_req_valid``         in   1      quad request valid
``shd_req_ready``         out  1      quad request accepted when valid and ready are high
``shd_req_data``          in   420    quad request word
``shd_rsp_valid``         out  1      response valid for one cycle per quad
``shd_rsp_data``          out  145    response word
``l2_req_valid``          out  1      line request valid
``l2_req_ready``          in   1      line request accepted when valid and ready are high
``l2_req_addr``           out  34     line address (byte address bits 39 to 6)
``l2_fill_valid``         in   1      fill valid
``l2_fill_ready``         out  1      fill accepted when valid and ready are high
``l2_fill_data``          in   512    one 64-byte line, byte b in bits 8b+7 to 8b
``cfg_req``               in   1      register request (four-phase, clk_cfg)
``cfg_we``                in   1      write when high
``cfg_addr``              in   12     byte address; bits 1 and 0 are ignored
``cfg_wdata``             in   32     write data
``cfg_ack``               out  1      register acknowledge (clk_cfg)
``cfg_rdata``             out  32     read data, valid while cfg_ack is high
``scan_mode``             in   1      test mode; 0 in functional operation
``scan_en``               in   1      scan shift enable; 0 in functional operation
``scan_in``               in   16     scan chain inputs
``scan_out``              out  16     scan chain outputs
========================  ===  =====  ======================================================

``shd_req_ready`` comes straight from a flop and does not depend on
``shd_req_valid`` in the same cycle. In the synthesized netlist each
``shd_req_data`` bit drives one gate in front of the request register, and
``shd_req_valid`` drives two.

Request word
~~~~~~~~~~~~

===============  ===========================  ==========================================
Bits             Field                        Meaning
===============  ===========================  ==========================================
100p+31:100p     ``u`` of pixel p (p = 0..3)  FP32
100p+63:100p+32  ``v`` of pixel p             FP32
100p+95:100p+64  ``w`` of pixel p             FP32
100p+99:100p+96  ``level`` of pixel p         mip level, 0 to 15
402:400          ``desc``                     descriptor index, 0 to 7
406:403          ``mask``                     bit p set when pixel p is wanted
419:407          ``tag``                      returned unchanged with the response
===============  ===========================  ==========================================

Response word
~~~~~~~~~~~~~

==========  ============  ===============================================
Bits        Field         Meaning
==========  ============  ===============================================
32p+31:32p  colour of p   RGBA8: R in bits 7:0, G 15:8, B 23:16, A 31:24
140:128     ``tag``       the request's tag
144:141     ``mask``      the request's mask
==========  ============  ===============================================

A masked pixel (mask bit clear) returns colour 0. Responses leave in
request order. There is no ready: the shader core reserves room for the
response before it issues the request, so it always accepts.

Registers
---------

The register file sits in the clk_core domain and is reached through the
register port. Addresses are byte addresses of 32-bit registers. A write
to a read-only or unmapped address is acknowledged and ignored. A read of
an unmapped address returns 0.

=============  ============  ====  ======================================================
Address        Name          Type  Contents
=============  ============  ====  ======================================================
0x000          CTRL          W     bit 0 INVALIDATE: writing 1 invalidates the cache
0x004          STATUS        R     bit 0 READY (tag walk done), bit 1 BUSY (a quad accepted and not yet answered)
0x008          HIT_COUNT     RW    line lookups that hit, 32 bits, wraps
0x00C          MISS_COUNT    RW    line lookups that missed, 32 bits, wraps
0x100 + 16d    DESC_BASE_LO  RW    descriptor d: base byte address bits 31:6 in bits 31:6
0x104 + 16d    DESC_BASE_HI  RW    descriptor d: base byte address bits 39:32 in bits 7:0
0x108 + 16d    DESC_FORMAT   RW    descriptor d: see below
=============  ============  ====  ======================================================

CTRL reads as 0. Unused bits of every register read as 0 and ignore
writes. A write to HIT_COUNT or MISS_COUNT loads the written value. Each
line looked up by a pass adds one to exactly one of the two counters, so a
quad that needs lines A and B, both missing, adds 2 to MISS_COUNT; the
same lines looked up again by a later pass count again.

DESC_FORMAT:

=======  ===============  ================================================
Bits     Field            Meaning
=======  ===============  ================================================
3:0      ``log2_width``   level-0 width is 2^log2_width texels, 0 to 11
7:4      ``log2_height``  level-0 height, 0 to 11
11:8     ``log2_depth``   level-0 depth, 0 to 11
15:12    ``last_level``   highest level that exists, 0 to 15
16       ``clamp_u``      0 repeat, 1 clamp-to-edge, for the x axis
17       ``clamp_v``      the same for y
18       ``clamp_w``      the same for z
=======  ===============  ================================================

A log2 size field written above 11 reads back as written and behaves as
11. Every register resets to 0 on a core reset.

Texture layout
--------------

Texels are RGBA8, four bytes with R at the lowest address. A brick is
4 x 2 x 2 texels stored in one 64-byte line. Inside a brick the texel at
(x, y, z) has index ``x[0] + 2 y[0] + 4 z[0] + 8 x[1]``, so 16-byte word
``k = 2 x[1] + z[0]`` of the line holds the 2 x 2 patch at that x[1] and
z[0], with texel ``x[0] + 2 y[0]`` of the word in bits 32t+31 to 32t.

Level ``l`` has size ``W_l = max(1, W >> l)`` in x, and alike in y and z.
It is stored as ``BX_l x BY_l x BZ_l`` bricks, x first, then y, then z,
where ``BX_l = 2^ex_l`` with ``ex_l = max(0, log2 W_l - 2)``,
``ey_l = max(0, log2 H_l - 1)`` and ``ez_l = max(0, log2 D_l - 1)``.
Texels of a padded brick beyond the level's size are never weighted
(see the filter below) and may hold anything. Levels follow each other
from the descriptor base, so level ``l`` starts at line

    ``base_line + sum over j < l of 2^(ex_j + ey_j + ez_j)``

and the brick (bx, by, bz) of level l is line
``level_start + bx + (by << ex_l) + (bz << (ex_l + ey_l))``, all
modulo 2^34. ``base_line`` is the descriptor base byte address divided by
64. A texture must not wrap past the top of the 40-bit address space; if
it does, the colours returned are not specified, but every quad still
gets its response.

Example: a 16 x 16 x 2 texture (log2 sizes 4, 4, 1) has 4 x 8 x 1 bricks
at level 0 (32 lines), 2 x 4 x 1 at level 1 (8 lines, starting at line
base + 32), 1 x 2 x 1 at level 2 (base + 40), then one line for each
further level.

Address arithmetic
------------------

Each pixel is computed alone. Let ``L = min(level, last_level)``. For the
x axis with coordinate u (y with v, z with w), let ``n = log2 W_L`` and
``N = 2^n``.

1. Special values. A NaN is taken as +0.0. A denormal (exponent field 0)
   is taken as +0.0, whatever its sign. An infinity is taken as the
   power of two ``±2^128``, as its bit pattern reads when the exponent
   field 255 is decoded like any other.
2. ``S = floor(u * 2^(n + 8)) - 128``, computed exactly. ``t = S >> 8``
   (floor division by 256) and ``frac = S mod 256``.
3. Repeat: the taps are ``i0 = t mod N`` and ``i1 = (t + 1) mod N``, and
   the weight is ``frac``, except that N = 1 gives weight 0.
4. Clamp-to-edge: if ``t < 0`` both taps are 0 and the weight is 0. If
   ``t >= N - 1`` both taps are N - 1 and the weight is 0. Otherwise
   ``i0 = t``, ``i1 = t + 1`` and the weight is ``frac``.

Note that step 2 is exact for every finite input: with repeat, a huge
coordinate wraps as the real number would (``u = 2^40`` on a 16-texel
axis gives ``S = -128``, so ``i0 = 15``, ``i1 = 0``, weight 128).

Filter
------

The eight texels of pixel p are ``T[c][b][a]`` at ``(x_a, y_b, z_c)``,
with a, b, c in {0, 1} choosing the first or second tap of each axis. Each
channel is blended on its own, first in x, then in y, then in z, with
rounding after each axis:

    ``blend(A, B, f) = (A * (256 - f) + B * f + 128) >> 8``

    ``X[c][b] = blend(T[c][b][0], T[c][b][1], fx)``

    ``Y[c] = blend(X[c][0], X[c][1], fy)``

    ``colour = blend(Y[0], Y[1], fz)``

A weight of 0 returns A exactly, so a tap that carries weight 0 can never
show, even when it lies in a brick's padding.

Cache
-----

The cache holds 256 lines of 64 bytes in 128 sets of two ways. Line
address bits 6:0 give the set and bits 33:7 the tag. A pixel needs only
the lines that hold taps of non-zero weight: along an axis whose weight
is 0, both taps are taken from the first tap's line, so a clamped pixel
at a brick edge, or one whose fraction happens to be exactly 0, needs no
line of the neighbouring brick. Every line that a pass needs is looked
up once; a hit adds 1 to HIT_COUNT and a miss adds
1 to MISS_COUNT and sends one line request on the L2 port. A line is
never requested twice by one pass. The block does not snoop memory:
after software changes a texture in memory, it must write CTRL
INVALIDATE before it issues quads that should see the new texels.

Each set replaces its least recently used way. The lines that a pass hits
count as used before its misses are placed, so a miss never takes the way
of a line that its own pass needs. After a pass that uses both ways of a
set, the way of the higher line address is the more recent. Example: a
set holds A in way 0 and B in way 1, and B is the least recently used. A
pass that needs B and a new line C places C in way 0, over A. A later
miss in that set then replaces B if C lies above B, and C otherwise.

Line request and fill ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``l2_req_valid`` stays high with a stable ``l2_req_addr`` until
``l2_req_ready`` is high. The L2 returns one fill for every request, in
request order, at most one a cycle, and holds a fill while
``l2_fill_ready`` is low. The VTU may hold ``l2_fill_ready`` low for any
time; it never accepts a fill that it has not requested. A core reset
also resets the L2's response path for this unit, so no fill owed from
before a core reset arrives after it.

Both directions are registered at the pins. Requests leave at most one
a cycle, the passes in order and the missing lines of each pass in
ascending line address. The VTU takes at most one fill every two cycles.

====================================  ===================================================
Port                                  Timing
====================================  ===================================================
``l2_req_valid``, ``l2_req_addr``     register outputs
``l2_req_ready``                      may stay low for any time; no request is lost,
                                      repeated or reordered
``l2_fill_ready``                     register output, low in the cycle after a fill is
                                      taken and until that fill is written into the
                                      cache (one-entry fill buffer)
``l2_fill_valid``, ``l2_fill_data``   sampled only when ``l2_fill_ready`` is high
====================================  ===================================================

A fill is written into the cache one cycle after it is taken at the
earliest, and a quad that waits only for that fill answers 11 cycles
after the fill handshake at the soonest. Counting the cycle in which a
quad is accepted as cycle 0, a quad with one missing line on an otherwise
idle unit sends its request in cycle 12, and with an L2 that returns the
fill 20 cycles after the request handshake it answers in cycle 43 (45
with one lane).

Register port
~~~~~~~~~~~~~

The port is a four-phase handshake in the clk_cfg domain:

1. The master drives ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and then,
   or in the same cycle, raises ``cfg_req``. It holds them stable while
   ``cfg_req`` is high.
2. The VTU performs the access in the core domain and raises ``cfg_ack``.
   For a read, ``cfg_rdata`` is valid from the rise of ``cfg_ack`` until
   ``cfg_req`` falls.
3. The master drops ``cfg_req``; the VTU then drops ``cfg_ack``.
4. The master may raise ``cfg_req`` again once ``cfg_ack`` is low.

With the unit ready (not in a core reset or its tag walk), clk_core at
1.1 GHz and a master clocked by clk_cfg, ``cfg_ack`` rises at most five
clk_cfg cycles after ``cfg_req`` rises, and falls at most four clk_cfg
cycles after ``cfg_req`` falls. A write to CTRL with INVALIDATE set is acknowledged only after the
invalidation is complete (see below), so it can take several microseconds
under traffic.

Ordering and shared resources
-----------------------------

The table gives the outcome wherever two requests can meet on one
address or resource. "Either" means that the order is free and both
outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two pixels, or two quads, use one line
     - Each quad's colours are as if each quad ran alone. A line is looked
       up once by each pass that needs it, so two passes that share a line
       count twice. A line that misses for one pass and is needed by a
       later pass before its fill returns counts as a hit for the later
       pass, and no second request is sent.
   * - Two lines of one set in one pass
     - Both are resident together when the pass reads, in the two ways.
       A pass never holds three lines of one set; the coalescer splits
       the quad instead.
   * - A later pass evicts a line that an earlier pass still reads
     - Never harmful: the new line's fill is written only when the
       evicting pass reaches the head of the queue, after every earlier
       pass has read.
   * - Two lines of a quad in one bank
     - Read in successive cycles; only throughput changes.
   * - A descriptor written while quads use it
     - Quads accepted after ``cfg_ack`` of the write rises use the new
       value. Quads accepted before it use either the old or the new
       value of that register, and a quad may see old and new values of
       different registers. Software that needs one of them waits for
       STATUS BUSY to clear before it writes.
   * - CTRL INVALIDATE under traffic
     - From the cycle the write reaches the core, ``shd_req_ready`` is
       low. Quads already accepted complete normally and get their
       responses, filtered from the lines as they were before the
       invalidation. Then every tag is cleared and the write is
       acknowledged, and ``shd_req_ready`` rises again. Every quad
       accepted after ``cfg_ack`` rises reads memory afresh.
   * - Counters read under traffic
     - The value is a snapshot taken in the cycle the read reaches the
       core.
   * - A core reset (``rst_core_n`` low) alone
     - The reset takes hold at the first ``clk_core`` edge after
       ``rst_core_n`` falls. Quads in flight are dropped without a
       response, and so is a quad taken at that edge. A response may
       still leave in the cycle that ends at that edge. Descriptors,
       counters and tags are cleared. ``shd_req_ready``, ``l2_req_valid``
       and ``l2_fill_ready`` are low from the second ``clk_core`` edge of
       the reset until the tag walk after the reset ends.
       ``shd_req_ready`` rises at most 68 ``clk_core`` cycles after
       ``rst_core_n`` rises. The first request is accepted in the cycle after ``shd_req_ready``
       rises, or in that cycle itself.
   * - A core reset during a register access
     - ``cfg_ack`` never rises while the core is in reset or walking its
       tags. A request raised before or during the core reset, or one
       whose acknowledge had not yet reached the clk_cfg side, completes
       after the walk; a write then takes effect (on the cleared
       registers) and a read returns the value after the reset. A request
       whose ``cfg_ack`` was already high completes normally when
       ``cfg_req`` falls.
   * - A register-port reset (``rst_cfg_n`` low) alone
     - The clk_cfg side returns to idle and ``cfg_ack`` goes low. An
       access in progress may or may not take effect, and a read may or
       may not have returned data. A CTRL INVALIDATE that has reached the
       core still completes there, and the next access is acknowledged
       only after it. Quads are not disturbed. The next access after the
       reset completes normally. A request that is still high when the
       reset ends is taken as a new access and completes normally too.
   * - The first access after either reset ends
     - Accepted and completed normally (a request in the first cycle is
       held off by ``shd_req_ready`` or by the register port until the
       block is ready).
