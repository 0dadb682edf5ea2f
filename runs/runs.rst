Runs
====

Every run that decided something, newest last. Slack is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, at 909 ps,
on estimated wires and ideal clocks until a clock tree exists. Area is
placed standard cells plus 7,525 um2 of macros.

===  ============  ===============  ==========  ==========  ====  ========  ===  ==============  =====================
Run  Commit        Stage reached    WNS (ps)    TNS (ns)    Hold  Overflow  DRC  Area (um2)      Record
===  ============  ===============  ==========  ==========  ====  ========  ===  ==============  =====================
01   cb6e84a       detail place     -258.5      -209.1      --    --        --   25,014 (57%)    01_first_placement
02   f645450       synthesis        --          --          --    --        --   20,041          02_lane_count
03   7c63c47       detail place     -6.6        -0.057      --    --        --   23,190 (55%)    03_placement_repair
===  ============  ===============  ==========  ==========  ====  ========  ===  ==============  =====================

Run 02 is the synthesis with ``LANES = 1`` that decided the lane count.
Hold, overflow and DRC wait for the clock tree and routing. Run 01 used
the flow scripts as they stood before commit 73ab06c, which are not kept.
