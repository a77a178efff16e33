r34: admission ECO, rule and layout attempts
============================================

Release 1.4 changes the admission estimate so that it allows for trace backpressure (specification,
section Backpressure in the estimate), as a functional ECO on the routed database of release 1.3. This
record covers the versions of the rule, what the testbench and the review found on each, and the
layout attempts that shaped the RTL. Every layout run starts from ``build/flow/7_eco.odb`` of release
1.3 (rebuilt by ``make route``, byte for byte the DEF of r33) and uses ``make admission``.

Versions of the rule
--------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Rule
     - What showed its fault
   * - 1ffd765
     - cycles with ``trace_ready`` low in fixed windows of 64 cycles, every unload term lengthened
       at the level of the frame's grant
     - review findings A1 to A6 (design review, section Admission review)
   * - 37cc74b
     - stalls counted in offered cycles, level rising at once and falling a step a window, the
       allowance at the current level
     - burst segments at phases 160 and 192 of 64 stalls in 256 cycles: 2 and 8 of 16 R0 frames
       dropped (finding A7)
   * - fcdc0f0, 9acc154
     - the longest run of stalls B beside the rate (halving, then falling by 4, then by 1 a window)
     - a sweep of the RTL and the schedule model: a few R0 drops under bursts spaced wider than four
       windows while B had fallen; B now falls by one a window
   * - 708622a, 3797507, 042b834
     - the same rule, with ``trace_ready`` counted from a register, the level and B registered in
       the scheduler, and the candidate's allowance held per resolution
     - layout attempts 1 to 3 below
   * - 34e3961
     - the allowance in whole eighths, ``8 (lambda max(U, 64)/64 + ceil(B/8))``, each new sum in a
       stage of its own, a busy half's allowance kept through its unload
     - layout attempt 4 below
   * - 8ff7893
     - the allowance in whole sixteenths, ``16 (lambda max(U, 128)/128 + ceil(B/16))``, and D + S(o)
       registered in the finish stage
     - layout attempts 5 to 8 below, and 9 to 12 of r35

On the release 1.3 RTL the steady segment at one bin per point drops 5 of 16 R0 frames with
``trace_ready`` low one cycle in four; every version from 37cc74b on drops none there.

Layout attempts
---------------

The stage copies the fan-in cones of the changed registers from the patched synthesis into the routed
database, sweeps the logic that no longer drives anything, places the new cells with every old cell
locked, repairs only new cells and the old nets that took new loads, and routes incrementally
(``flow/admission.tcl``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - RTL
     - Cells added, removed
     - Setup at ss
     - Worst paths
   * - 1
     - 1ffd765
     - 1,035 cone cells, 238 swept (first trial)
     - -0.97 ns (stage extraction)
     - ``trace_ready`` through the stall count and the level function into ``hold_level``; the
       candidate's allowance product in the finish stage
   * - 2
     - fcdc0f0
     - 1,888, 329
     - -0.98 ns (sign-off slack check)
     - ``u_decimator.sample_valid`` through the earliest deadline choice and the allowance sum into
       ``candidate_estimate``; ``delayed``
   * - 3
     - 042b834
     - 1,963, 329
     - -0.84 ns (stage extraction)
     - ``behind`` -0.84, ``delayed`` -0.79, ``unload_estimate`` -0.78, ``held_unload`` -0.79,
       ``held_estimate`` -0.64 ns
   * - 4
     - 34e3961
     - 1,656, 279
     - -0.99 ns (stage extraction)
     - D + S(o) added in the compare stage (``other_in_time``) -0.99, ``held_unload`` -0.32,
       ``behind`` -0.14 ns
   * - 5
     - 8ff7893
     - 1,578 to 1,734, 279
     - +0.06 to +0.08 ns (stage); +0.358 and +0.380 ns (sign-off)
     - unchanged stages of release 1.3 (``finish_estimate``, ``queued_estimate``): new flops on the
       release's leaves, then seven new leaves on one quarter stage, delayed the registers there;
       clock-pin slew at tt 152.7 and 153.0 ps on new leaves with a slow input edge
   * - 6
     - 8ff7893
     - 1,837, 279
     - +0.297 ns (sign-off)
     - clock-pin slew at tt 129.0 ps with a buffer before each new gate; the five gate buffers on
       one quarter stage cost the release's finish stage 0.22 ns
   * - 7
     - 8ff7893
     - 1,850, 279
     - +0.403 ns (sign-off)
     - gate buffers spread over the quarter stages, but fed over up to 400 um: clock-pin slew at tt
       142.2 ps on ``u_detector.stall_count[4]``
   * - 8
     - 8ff7893, stage of bd24118
     - 1,781, 279
     - +0.348 ns (sign-off slack check)
     - judged on slack, electrical, clocks and frozen only; its whole sign-off in r35 failed the
       structure check (five flop inputs without a driver), and r35 gives attempts 9 to 12

The path of attempt 3 into ``held_unload[2][5]`` shows the cause::

    u_scheduler.level[0]$_DFF_P_/Q           0.943    4.176 ^
    admission_cell_412/SUM (fa_2)            1.317    6.639 v
    admission_cell_542/COUT (fa_2)           0.919    7.559 v
    ...                                       (eight more full adders, 0.83 to 1.12 ns each)
    admission_cell_550/COUT (fa_2)           0.868   14.962 v
    u_scheduler.held_unload[2][5]$_DFF_P_/D          16.495   arrival, -1.14 ns slack

Synthesis, with slack to spare in its own estimate of these paths, built each new sum as a ripple of
full adders, about 0.9 ns a bit at ss, and a shift, an add of B and a saturating add in series did not
fit. Repair of new cells alone cannot change an adder's structure. Version 34e3961 therefore keeps
every allowance in whole eighths in registers of its own, so that each new sum is a single add of at
most ten bits in its own stage, and moves the other half's allowance into the compare stage, which had
about 7 ns to spare in release 1.3.

From attempt 5 on, the new logic met timing and the misses moved to the release's own admission
stages, whose clock arrival the new clock loads moved. The path that decided attempt 6::

    u_scheduler.behind[1][0]$_DFF_P_ to u_scheduler.finish_estimate[0][8]$_DFF_P_
    release 1.3:  clock_leaf_clk_114/X  0.045 pF  0.332 ns  launch 3.094   slack +0.517
    attempt 3:    clock_leaf_clk_114/X  0.073 pF  0.430 ns  launch 3.271   slack +0.247

So the stage gives every new flop a leaf of its own, one new leaf or gate buffer to a quarter stage
within 400 um, and a clkbuf_16 where a new leaf or gate hangs on a stage that already drives its own
leaves.

Release 1.3 slack of the scheduler's stages at ss (r33 layout, stage extraction): ``finish_estimate``
+0.52, ``delayed`` +0.49, ``queued_estimate`` +0.46, ``remaining`` +0.52, ``candidate_estimate``
+1.78, ``candidate_unload`` +1.21, ``unload_estimate`` +3.44, ``behind`` +6.88, ``boundary_before``
+5.31, ``other_in_time`` +7.12, ``frame_estimate`` +7.37 ns.

Not run in this record: DRC, LVS, power and IR drop on any attempt; the sign-off's equivalence check
on attempts 1 and 3.
