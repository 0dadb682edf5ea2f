Runs
====

Every run that decided something, newest last. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, at 909 ps,
on estimated wires and ideal clocks until a clock tree exists. Area is
placed standard cells plus 7,525 um2 of macros.

===  ============  ===============  ==========  ==========  ======  ========  ===  ==============  =====================
Run  Commit        Stage reached    WNS (ps)    TNS (ns)    Hold    Overflow  DRC  Area (um2)      Record
===  ============  ===============  ==========  ==========  ======  ========  ===  ==============  =====================
01   cb6e84a       detail place     -258.5      -209.1      --      --        --   25,014 (57%)    01_first_placement
02   f645450       synthesis        --          --          --      --        --   20,041          02_lane_count
03   7c63c47       detail place     -6.6        -0.057      --      --        --   23,190 (55%)    03_placement_repair
04   548b29f       clock tree       -449        -47.6       -154    --        --   22,809 (54%)    04_clock_gates
05   478351d       global route     -16.3       -0.083      -23     0         --   26,233 (58%)    05_first_route
06   a4a795a       GDS, sign-off    -103.4      -12.5       -21     0         0    26,216 (58%)    06_routed
07   9928ae8       global route     -36.6       -0.119      +12     0         --   26,635 (59%)    07_closure, 07_grid
08   abd094c       global route     -10.0       -0.015      -1.6    0         --   26,536 (59%)    07_closure
09   ed8a735       GDS, sign-off    -65.2       -1.596      -3.6    0         0    26,536 (59%)    09_routed
10   4d07fe0       global route     +12.9       0           +10.5   0         --   --              10_slot_lines
11   4d07fe0*      global route     stopped     --          --      0         --   --              11_routability
12   4d07fe0*      global route     -14.3       -0.387      -25.5   0         --   --              11_routability
15   8928085       global route     -2.4        -0.003      -11.4   0         --   --              11_routability
16   d3be4f8       GDS, sign-off    -323.7      -64.82      -13.3   0         0    27,849 (62%)    16_routed
17   20cb226       clock tree       -49.2       -0.063      +10.3   --        --   --              17_rebuild
18   25ada75*      global route     -180.2      -23.88      -38.3   0         --   --              18_legalization
19   9bb0416       GDS, sign-off    -6.7        -0.019      -17.5   0         0    27,915 (62%)    19_fill_strip
20   5dce028*      ECO, sign-off    -40.7       -0.304      -0.7    0         0    27,978 (62%)    20_clock_eco
21   c5067cf*      ECO, sign-off    +10.8       0           +8.2    0         0    28,083 (62%)    21_held_route
22   105efae*      ECO route        --          --          --      --        25   --              22_special_held
23   6a828dc       GDS, sign-off    -6.6        -0.007      -15.9   0         0    27,971 (62%)    23_rtl_mends
===  ============  ===============  ==========  ==========  ======  ========  ===  ==============  =====================

Run 02 is the synthesis with ``LANES = 1`` that decided the lane count.
Run 04's figures are before the post-tree repair, which was stopped, and
its hold is at SS. Hold is the worst of SS and FF from run 05 on. Run 04
used the RTL of commit 548b29f with the flow scripts as they stood before
commit 9c19b38. Run 05's detailed routing had not finished when its row
was written (691 router violations after ten passes). Run 01 used
the flow scripts as they stood before commit 73ab06c, which are not kept.
The slack of runs 06 and 09 is sign-off's on extracted wires, one corner
at a time, and their DRC count is the router's. Run 09 is run 08's global
route routed, with the same RTL and flow. The slack of runs 07 and 08 is
``make mode-timing``'s on the global-route estimate, one corner a session,
and their hold is the worst of both modes. The
other rows are the flow's own figures.
Run 10's detailed routing was stopped in its fifth pass with 24,117
violations left and wrote no database (``10_slot_lines``).
Runs 11 and 12 are commit 4d07fe0 with the placement and routing changes
that ``11_routability`` lists, and their slack is the flow's at both
corners after the global-route stage's repair, with a 40 ps margin. Run 15
is run 10's tree database routed globally by commit 8928085's flow, its
slack likewise the flow's. The hold of runs 12 and 15 is where their hold
repair stalled; run 12 was stopped there, and run 15's stage had not
ended when its row was written. Run 13 repeated run 12 and run 14 had not
finished global routing when the record was written; neither has a row.
Run 16 is run 15 with the global-route stage's hold repair bounded
(commit d3be4f8), routed to GDS; its slack and hold are sign-off's, its
DRC count the router's, and its area ``make check``'s on the final
database (``16_routed``).
Run 17 is commit 20cb226 rebuilt to the tree on an empty build folder;
its slack and hold are ``make mode-timing``'s on placement wires, one
corner a session, the worst of both modes (``17_rebuild``).
Run 18 is commit 25ada75 without its soft blockage over the bank channels
and without its tree stage's second setup repair; its slack and hold were
read in a session with SS alone on the global-route estimate, its hold at
SS only (``18_legalization``). Run 19 is the flow of commit 9bb0416
(placement on 4 threads, tree on 5), routed to GDS; its slack and hold
are sign-off's, its DRC count the router's and its area ``make check``'s
on the final database; its global route read +15.1 ps and -5.1 ps
(``19_fill_strip``).
Run 20 is run 19's routed block after the ECO of commit 5dce028 (clock
leaves of late port registers, repair, and one routing session of every
signal net); its slack and hold are sign-off's, its DRC count the
router's, and its area ``make check``'s on the final database
(``20_clock_eco``).
Run 21 is run 20's final database after ECO rounds 2 and 3 with held
wires (commits 7ece47d to c5067cf, as ``21_held_route`` lists); its slack
and hold are sign-off's on the extraction of its own wires, its DRC count
the router's, and its area ``make check``'s. Sign-off found 1,136 shorts
(LVS) and 141 spacing markers (DRC) that the router did not report, so
its slack is not closure.
Run 22 is run 20's final database through ECO round 2 again, routed with
the held wires as special boxes (commits 9868e35 to 105efae, as
``22_special_held`` lists); its DRC count is the router's 25 violations
after its first held session, which later sessions did not lower, so it
has no routed database, extraction or sign-off.
Run 23 is the RTL of commit 6a828dc (taps of weight 0 read no bank word,
and the register port's race at a core reset) taken from an empty build
folder to GDS with the flow's default thread counts and signed off as
routed, without an ECO; its slack and hold are sign-off's, its DRC count
the router's and its area ``make check``'s (``23_rtl_mends``).
