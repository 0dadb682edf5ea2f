Runs 11 to 15: placement and global routing for the candidate lines
====================================================================

Run 10's detailed routing stalled on the RTL of commit 4d07fe0
(``10_slot_lines``). These runs keep that RTL and change only where the
placer spreads the logic and how much of each layer the global router may
fill, judged at placement and global route. All start from one synthesis
(24,495 um2, 132,935 cells, the same as run 10's).

Run 10 was first repeated to global route on five threads as the
baseline. It gave the same tree as run 10 (12,878 hold buffers, +5.5 ps of
setup after the tree's repair), the same setup after global routing's
repair (+32.1 ps) and the same densest guide tile (45.5), so its figures
below stand for run 10's.

The cause
---------

The global router's resources table on run 10 shows no layer derated::

   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1385848       1385848          0.00%
   M3         Vertical      1836261       1836261          0.00%

ORFS sets the platform's reserve, a quarter of each layer's tracks, in
its own floorplan step (``set_global_routing_layer_adjustment`` from the
platform's ``fastroute.tcl``), and the project's floorplan stage replaces
that step. So every global route of this block so far has counted every
track of M2 to M7 as free for signal wires, and "overflow 0" meant that
the wires fit only if the detailed router could use every track, pin
access and end-of-line rules included. Run 09's netlist got through that
(478 violations after five passes); run 10's, with 1,166 um2 more logic
in the band described below, did not.

Where the routes crowd
----------------------

Route-guide density on M2 to M4 per 10 um tile on run 10's global route
(``scripts/guide_density.py``: every net's guide area on the three layers
inside the tile, over the tile's area), north row first, each row
labelled by its lower edge in tens of um, x from 0 to 250 um:

::

   19  0.2  0.6  1.3  1.3  0.0  0.0  1.2  2.7  2.0  2.3  2.0  0.8  0.0  1.1  0.9  1.0  1.3  0.4  0.0  0.0  0.0  0.0  0.0  0.0  0.0
   18  0.2  0.6  0.9  5.4 14.4 12.8 15.6  3.5  7.1 34.1 18.3  0.5  0.1  1.1 21.5 18.0  1.2  1.4  0.7  1.0  0.1  0.0  0.0  0.0  0.0
   ...
   11  0.0  4.2 23.0 23.7 24.3 22.4 17.0  0.0  3.6 21.8 12.8  0.0  0.0  0.1 18.6 20.2  0.2  2.0 31.3 34.9 25.2 22.2 21.5 24.5  9.9
   10 18.0 13.8 17.6 21.8 23.6 22.9 18.9  7.2 14.6 36.7 30.4 15.0 14.7 14.9 37.8 40.8 14.6 18.1 40.8 45.5 41.2 30.9 21.4 21.1  8.1
    9 18.1 16.4 15.6 24.0 23.3 21.1 21.8 23.2 28.3 37.9 44.3 43.8 42.0 42.7 43.4 40.2 35.3 38.7 41.9 40.1 37.6 29.2 24.4 20.7  6.8
    8 24.1 16.1 16.3 23.0 22.5 22.5 21.7 23.3 27.2 29.0 33.3 36.1 36.4 37.4 36.2 34.2 33.5 27.6 24.3 23.8 23.2 23.6 27.1 18.9  3.0
    7 27.2 17.4 18.0 20.9 18.9 21.3 23.0 26.5 24.7 26.6 31.8 37.5 37.2 36.7 34.7 31.4 27.8 26.4 27.5 25.1 21.6 23.5 23.4  7.8  0.1

The rows above 110 um are split by the bank macros into pockets of
logic, so every wire between the west pocket, the bank channels and the
north-east pocket passes through the band from 80 to 110 um. Run 10's
candidate line flops (``u_coalesce.quad_line``) lie in that band too,
from x = 60 to 230 um. Run 10's global route used M2 and M3 to 41%
and 37% of their tracks and M5 to M7 to 8%, 14% and 0.3%.

Runs
----

Each run changes ``flow/global_place.tcl`` or ``flow/grt_pre.tcl`` of
commit 4d07fe0 as listed; the reserves are
``set_global_routing_layer_adjustment`` values.

- Run 11: ``global_placement -timing_driven -routability_driven -density
  0.66`` with no reserve at placement, and reserves of 0.50 on M2, 0.40 on
  M3 and 0.25 on M4 to M7 in ``grt_pre.tcl``. The placer read the crowding
  as mild (its worst 0.5% of tiles at 1.06 of capacity), inflated 1.5 um2
  of cells and packed the logic to 0.69, which made the band denser than
  run 10's.
- Run 12: the same reserves set in ``global_place.tcl`` before
  ``global_placement -timing_driven -routability_driven -density 0.62
  -routability_max_density 0.72``, and again in ``grt_pre.tcl``. The
  placer read its worst 0.5% of tiles at 1.19 of capacity and brought them
  to 1.14.
- Run 13 was to be run 12's tree database routed globally without the
  reserves in ``grt_pre.tcl``. Its global route matched run 12's to the
  track (the same derated resources and 1,504,417 um of wire), since the
  database carries the reserves set at placement; it was stopped. The
  reserves are therefore a property of the database from the stage that
  sets them on.
- Run 14: a reserve of 0.25 on M2 to M7 (the platform's value) in
  ``global_place.tcl`` and ``grt_pre.tcl``, with run 12's placement
  command.
- Run 15: run 10's tree database, with a reserve of 0.25 on M2 to M7 in
  ``grt_pre.tcl`` only.

Placed cell area per 10 um tile (``scripts/cell_density.tcl`` on
``8_detail_place``), percent of the tile, in the row from y = 90 to
100 um just below the banks' channel mouths, x from 90 to 180 um:

==========  =============
Run         Row at 90 um
==========  =============
10          51 to 57
11          56 to 67
12          38 to 48
14          49 to 57
==========  =============

Only run 12's reserves of a half and 40% on M2 and M3 made the placer open
the band; with the platform's quarter (run 14) it placed much as run 10.

Global route
------------

Setup is the flow's, at both corners together, before and after the
repairs of the global-route stage (margin 40 ps). Demand is the global
router's final figure in its own units.

==================================  ===========  ===========  ===========  ===========
Figure                              Run 10       Run 11       Run 12       Run 15
==================================  ===========  ===========  ===========  ===========
Reserve on M2 / M3 / M4 to M7       0 / 0 / 0    .50/.40/.25  .50/.40/.25  .25 all
Setup after the tree                +5.5 ps      +29.2 ps     +18.0 ps     +5.5 ps
Hold buffers from the tree          12,878       13,086       12,126       12,878
Extra iterations to clear overflow  1            17 or more   14           10 or more
Overflow at the end                 0            0            0            0
Wire length (um)                    1,347,754    1,497,867    1,504,417    1,436,336
Demand on M2                        566,294      353,674      372,943      496,392
Demand on M3                        682,133      548,381      552,873      640,452
Demand on M5                        121,428      383,263      393,167      246,108
Demand on M7                        4,008        107,893      100,723      53,100
Setup before repair                 -54.6 ps     -1,452.6 ps  -317.6 ps    -183.4 ps
Failing endpoints before repair     1,422        4,442        3,746        3,004
Setup after repair                  +32.1 ps     stopped      -14.3 ps     -2.4 ps
Hold repair                         826 ends,    --           1,639 ends,  1,803 ends,
                                    851 added,                stalled at   stalled at
                                    finished                  -25.5 ps     -11.4 ps
==================================  ===========  ===========  ===========  ===========

With a reserve, the router moves about a third of M2's and a fifth of
M3's wire up to M4 to M7, but to clear the overflow it also detours wires
around the band: run 11 missed setup by 1.45 ns before repair,
and run 12's worst paths ran into the banks' address pins (-317.6 ps at
``u_data.g_bank[3].u_bank.u_macro/addr_in[7]``). Run 12's setup repair
brought 3,746 failing endpoints to 2,326, the worst at -14.3 ps
(``u_addr.out_record[50]``), and its hold repair then stalled at -25.5 ps
on ``u_l2_fill.fill_line[20]``, an L2 fill input path like the one that
was run 10's tightest for setup (not examined further): after 1,580 iterations and about 1,180 buffers its total hold
slack had not moved from -417 ps, and the run was stopped. Run 11 was
stopped in its repair.

Run 15 is the flow of commit 8928085, which sets the platform's reserve
in ``grt_pre.tcl``, on run 10's tree database. Its global router needed
ten or more extra iterations to clear the overflow, and detours took
setup from -54.6 to -183.4 ps before repair; the repair brought the
worst to -2.4 ps, 34.5 ps below run 10's +32.1 ps. Its hold repair then
found 1,803 endpoints and stalled at -11.4 ps on ``u_data.read_done[3]``'s scan
input: the total hold slack stayed at -56.7 ps from the 230th
iteration on, while the buffers went from 495 to 1,086 by the 730th. Run 10's hold repair, on the
same tree without detours, finished. The stage had not ended when this
record was written, so run 15 has no global-route database yet.

Run 14 (the platform's reserve seen by the routability-driven placer)
reached global routing as this record was written; its results are not
in this record.

Conclusion
----------

With any reserve, the band under the bank row does not hold the wires
that the present RTL puts through it: the router clears the overflow
only by detours, and those cost 130 ps (run 15) to 1.4 ns (run 11, on a
denser placement) of setup before repair, and left hold repair stalled. Run 10's global route fitted only because it
counted every track as free, which its detailed routing could not use.
No variant here has been routed in detail. The ways on, not yet tried:

- Take wires out of the band at the RTL: the 1,088 candidate line flops
  and their eight 32-way selects put about twice the old design's select
  inputs there. Registering only what differs between candidates, or
  dropping the register for a checked two-cycle path, cuts both area and
  wires.
- Move the coalescer out of the band: keep its hierarchy in synthesis
  and place it in a region south of the band, beside the address unit
  that feeds it.
- Route run 15's global route in detail, which the committed flow builds,
  to learn whether the detours it pays for are enough for the detailed
  router.
