Run 02: lane count
==================

The plan sets ``LANES`` from the cell count: the value whose block comes
nearest the estimate of 50,000 placed cells. Both values were
synthesized with the flow's own synthesis step.

=====  =======================  ==========  ==================  =============
LANES  RTL                      Cells       Area with macros    quad_interval
=====  =======================  ==========  ==================  =============
2      commit cb6e84a           119,122     22,224 um2          2.00
1      working tree of f645450  99,617      20,041 um2          4 (by design)
=====  =======================  ==========  ==================  =============

The two runs used RTL about an hour apart, so the difference of 19,500
cells is an upper bound on one lane; the lane's own synthesis gave about
11,000 cells. One lane comes nearer the estimate, but both values lie
far above it, because the address unit (about 23,000 cells, 40% of it
the six-entry output buffer), the coalescer (about 31,000) and the
staging file (about 14,000) are each larger than planned.

``LANES`` stays at 2. One lane would halve the filter rate to one quad
every four cycles and miss the specification's quad-interval goal of two
cycles, which is a target and is not relaxed; the cell count is an
estimate. The block is also above the 100,000 cells that the limits call
a ceiling (about 120,000 once placed), although the sign-off size check,
which allows 1.5 times that at synthesis, passes. Cutting the three large
units is listed as open in the README.
