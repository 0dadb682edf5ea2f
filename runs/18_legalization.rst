Run 18: the fill inputs and the global-route repair lose their slack in legalization
==================================================================================

Run 18 rebuilds the flow on an empty build folder (``make cts``, then
``make grt``) with the port budgets of ``flow/budgets.tcl`` in the tree
stage. It ran the flow of commit 25ada75 without two of that commit's
changes, which were written after it: the soft blockage over the bank
channels (``flow/global_place.tcl``) and the tree stage's second setup
repair (``flow/cts_post.tcl``). It was not routed: its global route reads
-180.2 ps at SS.

Stage times (``build/vtu/logs/stage_times.txt``): synthesis 371.6 s, scan
to detailed placement 533.6 s, tree 868 s, global route 2,487 s.

Port budgets: the reference register differs little
----------------------------------------------------

Run 17 put the fill-input miss down to the budgets' reference register,
which at_mean_arrival picks for both corners at once when both are loaded.
The tree stage now sets each budget against the register that sign-off's
fast session picks, and moves each maximum delay by that register's
difference at SS from the one that sign-off's slow session picks. The
stage's own lines::

   budgets: clk_core reference u_addr.out_record[171]$_DFFE_PP_/CLK (fast), g_lane[0].u_lane.out_colour[13]$_DFF_P_/CLK (slow), maximum delays moved -1.0 ps (inputs), 1.3 ps (outputs)
   budgets: clk_cfg reference u_cfg_port.core_wdata[7]$_DFFE_PP_/CLK (fast), u_cfg_port.cfg_rdata[13]$_DFFE_PP_/CLK (slow), maximum delays moved 0.2 ps (inputs), 0.3 ps (outputs)

On the tree database, in a session with both corners loaded, the register
that at_mean_arrival picks arrives 0.08 ps after the SS mean (353.4 ps)
and 0.08 ps before the FF mean (226.5 ps). So the reference was not the
cause, and run 17's reading of it is withdrawn here. The budgets of
``flow/budgets.tcl`` stay, since they are sign-off's; they move no budget
by more than 2.5 ps on this database.

The fill input: hold buffers legalized far away
-----------------------------------------------

The tree stage printed +5.5 ps setup and +15.0 ps hold, as in runs 10 and
17. Those figures were read after ``detailed_placement`` without new
parasitics, so they are the repair's own. The same database, timed afresh
in a session with both corners and the flow's budgets, reads -49.3 ps; in
a session with SS alone, also -49.3 ps. ``l2_fill_data[76]`` runs through
five hold buffers (placement in um)::

   port buffer of l2_fill_data[76] (north edge) is input530
   hold38533   BUFx2_R        89.2, 165.5
   hold27975   BUFx2_R        89.5, 165.5
   hold38534   BUFx2_R        67.3, 188.5
   input530    BUFx2_L        67.6, 188.5
   hold27976   BUFx2_R        89.5, 168.5
   _186145_    AO21x1_R       90.4, 187.7
   hold27977   BUFx2_R        90.8, 169.0   -> u_l2_fill.fill_line[76]

The input zigzags about 25 um each way four times between the pin column
and the bank channel. The standard-cell density of the tree database in
10 um tiles (``scripts/cell_density.tcl``) shows why: the two channels
under the 512 fill pins hold the fill buffer's flops and multiplexers, and
their top rows are 84 to 96% full, so every buffer that the repair puts
there is legalized elsewhere::

   row  x: 80  90 100 110    140 150 160
   18      8  84  38   0      52  33   0
   17      9  96  44   0      54  31   0

Fix (commit 25ada75, run 19): a soft blockage over the top 15 um of each
bank channel keeps the global placer out of those rows and leaves them to
the buffers that the repairs add later.

Global route: the repair's figures against the legalized ones
-------------------------------------------------------------

There was no overflow (M2 50.6%, M3 48.2%). The global-route estimate
began at -304.6 ps (3,432 endpoints, u_tag.low_tag[27]) against -49.3 ps
on placement wires. ``flow/grt_pre.tcl`` now prints the estimate after
each repair and legalization (its "grt figures" lines); the repair's own
last figure is put beside them:

==============================================  ==========  ===========  ==========
Point in the stage                              Setup (ps)  TNS (ns)     Hold (ps)
==============================================  ==========  ===========  ==========
After global routing, before repair (repair)    -304.6      -145.1       --
End of the setup repair (repair's own)          -39.9       -0.74        --
After hold repair, legalized (grt figures)      -140.1      -46.3        -65.9
End of the second setup repair (repair's own)   -21.9       -0.15        --
After it, legalized (grt figures)               -180.2      -23.8        -71.4
SS alone, ``scripts/mode_timing.tcl``-like       -180.2      -23.9        -38.3
==============================================  ==========  ===========  ==========

Legalization moved cells by up to 23.9 um after the first repair and 21.9
um after the second. The worst path (-180.2 ps, ``u_queue.stored[4]`` to
``u_tag.low_tag[28]``) runs from the queue at x = 57 um east to x = 150 um
and back: an INVx8 at (56.8, 136.1) drives a 66.5 fF net whose loads
include a clone and two AND2 gates at x = 142 to 152 um, and the path
returns west through two wire buffers to the tag register at x = 54 um;
the clone's stage, with the wire to it, takes 257.9 ps. The hold repair stopped at
u_data.bank_word[366]/SI, -66.0 ps, which it did not improve after its
tenth iteration (RSZ-0064).

Decision
--------

With setup at -180.2 ps and TNS at -23.8 ns the database is not routed.
Run 19 repeats the flow with the soft blockage over the channels.
