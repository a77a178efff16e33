Design review
=============

The plan was reviewed twice before the RTL, each time by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults they could show. The table keeps each finding with its
failing case, its severity, the fix that is now in the specification, and the
testbench run or flow run that covers it. Findings that several reviewers
reported alike share one row.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, L1, B1
     - All three resolutions at 512 points and 50% overlap, one bin per point.
       R1's load stalls R0's transform, R0's 512-cycle unload holds its half
       past the next R0 boundary, and that R0 frame finds both halves taken.
     - high
     - Phase registers place the R1 and R2 boundaries 176 R0 samples after
       R0's, past R0's transform and in different R0 hops (reset values 0, 176
       and 688).
     - bench run onebin (no overflow); schedule model
   * - O2
     - R0 and R2 at 512 points, R1 at 256. Earliest deadline first lets R1 and
       R2 hold both halves when the next R0 frame falls due.
     - high
     - A frame with slack is admitted only if a half stays free at every
       512-point boundary before it finishes (rule as revised after case 2 of
       the second review).
     - schedule model; bench runs sizes_a, sizes_b (cases contention_r0 and
       contention_r1 with frames refused and waiting beside 512-point frames)
   * - O3, L5, B2
     - The frame time is 948 + 5D cycles to the last read, and a 64-point frame
       at 50% overlap is due every 146 cycles, against 103 + 4D.
     - medium
     - D is 8 (at most 10), and the sums are corrected in the specification,
       section Frame time.
     - bench run workload (``FIGURE frame_cycles``); bench run sizes_a (64
       points at 50%)
   * - O4
     - With the loader deeper than the butterfly, the load's last pair writes
       in the same cycles as the first butterflies that issue after it.
     - medium
     - The loader pipeline is exactly as deep as the butterfly pipeline, and
       butterfly issue resumes only after the loader's last write.
     - RTL assertion that no bank port A takes two writes in a cycle, active in
       every run
   * - O5, B3
     - Two complex multipliers give a latency of 1,628 cycles, over the 1,600
       cycles that do not scale with the multiplier count.
     - medium
     - ``COMPLEX_MULTIPLIERS`` is 3.
     - bench run latency (``FIGURE latency_cycles``)
   * - L2
     - R0 at 12.5% overlap and R1 at 50% have boundary offsets that take every
       value modulo 384 cycles, so two 309-cycle loads can collide.
     - high
     - The loader alternates cycle by cycle between two due frames.
     - bench run two_due; schedule model
   * - L3
     - A twiddle write after ``cfg_rst_n`` alone meets the butterfly's read on
       twiddle copy 1, and a window write can meet the loader's read of the
       same word.
     - medium
     - Twiddle writes are refused with SLVERR while the engine is enabled or
       any frame holds a half. A window write waits one cycle when the loader
       reads its word.
     - bench runs tables, reset_cfg; RTL assertion on same-address access
   * - L4
     - An asynchronous reset assertion clears registers that the other domain
       samples inside its setup window.
     - medium
     - Superseded by case 1 of the second review.
     - see case 1
   * - B4
     - SRAM pins are on all four edges and the address and mask pins carry a
       0.04 ns slew limit that no driver meets at ss.
     - medium
     - Each port's address and control registers sit beside its pin group. The
       limit is held to an SDC max transition and the pins are listed as macro
       pins with that reason.
     - routed timing and the electrical check of the whole sign-off run r11
       (both passed)
   * - B5
     - A tree rooted at the bank cluster reaches the west registers after about
       5 mm, so the insertion delay exceeds 4.0 ns.
     - medium
     - A clock-inverter trunk from the south-west corner to the centre of the
       leaf drivers, three quarter-split levels below it, and leaf groups
       balanced on extracted wires (specification, section Clock tree).
     - the insertion and skew script over every sink on the routed tree of the
       release run r19: 3.54 ns and 0.33 ns at ss for ``clk``, 3.58 ns and
       0.33 ns for ``cfg_clk``, met at tt and ff

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``rst_n`` falls just before a ``clk`` edge. An asynchronously asserted
       reset changes registers that feed the configuration domain and RAM
       pins at an arbitrary time, and static timing cannot see it.
     - high
     - Both edges of each reset are synchronized in their own domain, and the
       result is used only as a synchronous reset.
     - bench runs reset_core, reset_cfg; the crossing and structure checks of
       sign-off run r11 (passed)
   * - 2
     - R0 at 512 points and R1 at 256, 50% overlap, one bin per point. The
       half-reservation rule makes every R1 frame wait for its own half, which
       is never free before the next R0 boundary, so every R1 frame is dropped.
     - high
     - A frame with slack is admitted if at least one half, not necessarily
       its own, will be free at every 512-point boundary before it finishes.
     - schedule model (this configuration is in its list); bench run
       backpressure (case deadline, frames with slack dropped at their
       deadline)
   * - 3
     - ``cfg_rst_n`` alone in the third pass of a 512-point frame returns the
       size register to its reset value, and the sequencer and the detector
       change their counts mid-frame.
     - high
     - Size, bins per point, detector type, resolution and exponent are stored
       with the bank half when the load is granted, and all units use that
       copy. Size, overlap and phase are taken only at the engine start.
     - bench runs config_change, reset_cfg
   * - 4
     - The AXI port still accepts transfers for two ``cfg_clk`` edges after the
       core has entered reset, and a write just before the reset loses its
       acknowledgement.
     - high
     - The core closes first: the AXI port stops accepting, accepted table
       requests complete, and the core logic enters reset eight cycles later.
     - bench run reset_core (no transfer accepted while the core is closed,
       the accepted write answered, an access in the first cycle after the
       reset)
