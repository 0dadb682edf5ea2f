Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
case that broke the plan as first written, with the fix that the plan now
carries, the test or run that covers it and where that stands. A second
reading of the plan added the last two rows. A row is closed when its test
passes on the current RTL or its check passes on the latest run that
measures it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 26 18 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - Set 65 holds V in way 0, the LRU way. A pass needs X (a miss) and
       V, both odd, looked up in successive cycles. X is given way 0, V's
       later read still sees V in way 0 and hits, and the fill of X then
       overwrites the data that V's pixels read. Back-to-back quads that
       allocate and look up one set show the same fault.
     - high
     - All slots of a pass in one set are compared against a single read
       of that set's two ways; the victim is chosen after the compares
       and is never a way the pass uses. A lookup that meets an
       allocation not yet written into the macro takes the forwarded tag.
     - tag pipeline model (counterexample without forwarding); bench
       ``directed``: back-to-back quads on one set, a pass with two lines
       of one set
     - closed: the model passes in ``make model`` (commit 0617abb), the bench in CI
   * - R2
     - A pass needs lines 0, 64, 65, 128 and 129, all missing. Lookups go
       in parity pairs, so misses are found in the order 0, 65, 64, 129,
       128, while the data unit writes fills into flagged slots in slot
       order: line 65's fill lands in line 64's slot.
     - high
     - A pass's L2 requests leave in slot order, after all its lookups.
     - tag pipeline model (counterexample with requests in lookup order);
       L2 link model (order kept through the request register and fill
       buffer); bench ``directed``: interleaved-parity misses
     - closed: both models pass in ``make model`` (commit 0617abb), the bench in CI
   * - R3
     - With a staging half claimed when a quad issues, the third quad can
       issue only when the first one's last lane read is done: one quad
       every three cycles.
     - high
     - A half is claimed at the first write of the quad's first pass, and
       the data unit may start a quad in a half whose last read comes no
       later than the new first write.
     - bench ``workload`` (FIGURE quad_interval)
     - closed: quad_interval 2.00 against 2.0
   * - R4
     - Four magnified pixels of a 64-cube texture with four lines of one
       parity, two words from each of two banks and one lane: 29 cycles
       against the 28-cycle limit.
     - high
     - Fixed stages cut to 18 cycles (queue bypass folded into the tag
       stage, address unit in four), and the latency derived from the
       fixed stages plus the serial lookup, bank and lane cycles.
     - bench ``directed`` (worst one-pass all-hit quad with
       latency_check)
     - closed: 26 cycles against 28
   * - R5
     - Credits taken at acceptance return about ten cycles later, so five
       buffer slots sized for the worst quad (32 lines, or 8 passes) are
       needed: 6,800 to 18,000 flops.
     - high
     - Credits count quads at the address unit's six-entry output buffer,
       and the coalescer stalls locally while it emits a split quad.
     - bench ``split`` (full rate with split quads mixed in)
     - closed: passes in CI
   * - R6
     - In repeat mode a pixel at (7.5, 7.5, 1.5) in an 8 x 8 x 2 level
       and one at (3.5, 3.5, 3.5) in a 4 x 4 x 4 level get the same mask,
       base and flags, but their wrapped texels lie in different lines.
     - medium
     - A 2-bit code per axis for where the second tap lies, a 2-bit pass
       code per pixel, and splits only at whole z planes. The row is 254
       bits.
     - bench ``directed``: repeat and clamp at sizes 1, 2 and 4, split
       pixels; model tests
     - closed: passes in CI
   * - R7
     - The staging file needs 3,360 um2 against 3,407 um2 for a region of
       an eighth of the core.
     - medium
     - Entries keyed by z parity, so a texel has eight write sources, and
       the region sized for 55% density with its top 20 um below the
       banks (74.7 um square in run 06).
     - floorplan check (staging bounding box against a fifth of the core)
     - closed: 12.3% of the core on run 09's final database
   * - R8
     - The core raises its acknowledge, and ``rst_core_n`` falls 1 ns
       later: the acknowledge can still cross, so ``cfg_ack`` rises inside
       the core reset.
     - medium
     - ``cfg_ack`` rises only while a synchronized core-ready flag is
       high; an access cut by a core reset completes after it. The core
       reset clears that flag at any point of the ``clk_cfg`` cycle, so
       only ``cfg_ack``'s flop takes it: the request falls on ``cfg_ack``
       and the read data loads on the synchronized acknowledge.
     - bench ``resets`` (core reset at each handshake phase), unit bench
       ``tb/cfg_reset_race_tb.sv`` (reset at the edge that ends an access)
     - closed: passes in CI
   * - R9
     - A quad that needs three lines in each of four sets splits into two
       passes, so 32 such quads fill the 64 rows.
     - low
     - No change: the macro is fixed at 64 rows of 256 bits. The queue's
       capacity is stated in passes.
     - bench ``split`` (queue filled with split quads, drains without
       deadlock)
     - closed: passes in CI
   * - N1
     - LANES = 2, a 16 x 16 x 2 level based in set 0, four pixels with y
       taps 1-2, 5-6, 9-10 and 13-14: eight lines in eight even sets, each
       giving one word from bank 0 and one from bank 1. Lookups and bank
       reads in series give 18 + 7 + 7 + 1 = 33 cycles.
     - high
     - A pass enters the queue after its first lookup. When the queue is
       empty it goes straight to the head, and the data unit reads each
       slot as soon as its lookup is done, so bank reads overlap the
       remaining lookups.
     - bench ``directed`` (this quad alone with latency_check)
     - closed: 26 cycles
   * - N2
     - Under a quad every two cycles the unit is never empty, so an
       invalidate that waits for an empty unit never starts. Acknowledging
       the write at once lets later quads hit stale lines.
     - high
     - A CTRL invalidate holds ``shd_req_ready`` low, lets the unit drain,
       walks the tags, and only then acknowledges the write and accepts
       requests again.
     - bench ``regs`` (invalidate under continuous traffic)
     - closed: passes in CI
