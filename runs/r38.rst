r38: release 1.5, the schedule's two faults, their mends and the layout
=======================================================================

Release 1.4.1 left two faults in the schedule, both in the RTL of release 1.3 as well with
``trace_ready`` high. With R0 at 512 points and R1 and R2 at 64, all at 50% overlap and one bin per
point, the engine passed only two 64-point frames in each R0 hop against the two and a half that R1 and
R2 bring, so frames with slack dropped once their backlog ran out of slack. And a configuration reset
in the cycle of a grant handed the frame the reset ``BINS`` and ``DETECTOR``. This run mends both in
the ECO's patches, adds cases for them, and lays the ECO out again on the routed layout of release 1.3.

Cause and mend of the throughput fault
--------------------------------------

The pass sequencer took a frame when its load was granted, so a 64-point frame granted a few cycles
after a 512-point frame waited for all of that frame's passes and then for its unload of 512 cycles. A
scratch trace of the case (R2 frames 13 to 16 dropped in 104,000 cycles) showed the pattern: one frame
granted beside the R0 frame and held about 1,470 cycles, one in R0's half in the 160 cycles between its
release and the next R0 frame.

- A first attempt let a loaded frame take the sequencer from one that was still loading. It passed
  one 64-point frame before R0's passes, but the next one still waited for R0's passes and unload: two
  frames a hop, and R1 frames dropped instead.
- The mend lets a frame with slack go ahead of a larger frame at its next pass boundary
  (specification, sections Bank halves and port grants, Admission estimate). A first version went
  ahead always; it broke the cycle-exact segments load_r2 and level_r2 of the earlier testbench, which
  rest on the order of release 1.3. Going ahead only while another frame with slack waits keeps them.
- A sweep of the measuring run over the 1,728 settings of sizes and bins per point at 50% overlap and
  the reset phases found 19 settings that dropped R0 frames with the finish alone checked: two frames
  went ahead of one R0 frame and an R2 frame took the half that the second one freed. D now counts the
  candidate's whole budget and both halves count against the later of F and D (finding S3).
- The sweep then found one more: after R0's release at one bin per point the detector still held eight
  groups, so a 64-point frame at four bins per point took 41 cycles to its last read against a floor
  of 32, and an R1 frame was admitted with D = 32 against T = 36 (finding S4). M of up to 48 cycles and
  six voided cycles after such a release mend it.
- The review added a void of seven cycles after a change of ``BINS`` (finding S1).

Mend of the reset fault
-----------------------

The grant took ``BINS`` and ``DETECTOR`` live while ``running``, a register, still let it through in
the cycle after ``ENABLE`` fell. Gating both grants with ``ENABLE`` mended it in simulation, but put a
signal of the configuration domain into the enable of every register that a grant loads: synthesis
then left 188 of those bits without their clock gates, and the ECO stage cannot take a register that
loses its gate. The grant now takes the fields of the cycle before while ``ENABLE`` is low, which keeps
every enable of release 1.3.

Cases
-----

Written from the specification and the interface by a second engineer, each seen to fail on the RTL
without its mend and to pass on the RTL of the release:

.. list-table::
   :header-rows: 1

   * - Case (run)
     - RTL of release 1.4.1, or without the rule
     - Release 1.5
   * - onebin_64 (onebin)
     - R2 frames 13 to 16 dropped, OVERFLOW 100
     - 67, 133 and 31 frames, no flag
   * - onebin_512 (onebin)
     - without S3: R0 frame 49 dropped
     - every frame, no flag
   * - fourbin_64 (onebin)
     - without S4: R0 frames 12, 22, 32, 42, 52 and 62 dropped
     - every frame, no flag
   * - grant_reset (reset_cfg)
     - frame 1 sent with 64 points of one bin, peak
     - frame 1 missing or 16 averaged points, in each of 66 steps
   * - slack_reset (reset_cfg)
     - frame 2 sent with 64 points instead of 32
     - frame 2 missing or 32 points

The twelve runs of the patched testbench pass in Verilator. The measuring run over settings,
``make eco-realtime`` on the release's RTL:

::

  settings: 2228 (1728 at 50% overlap and the reset phases, 500 drawn with seed 2027)
  without a drop: 2222
  dropping R0: 4
  dropping R1: 2
  dropping R2: 0
  runs that failed: 0

Each of the six settings that drop frames has an overlap under 50% in some resolution. A scratch comparison, outside the project, ran 1,500 further drawn settings on the RTL
of release 1.4.1 and of release 1.5: the same 19 settings drop frames in both, all with an overlap under
50% in some resolution or away from the reset phases.

Layout attempts
---------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 20
     - first patch
     - 38 new clock gates, because ``ENABLE`` in the grants changed every grant enable; no room on
       the quarter stages
   * - 21
     - reset fault mended by the fields of the cycle before; void after a release in the check stage
     - 8 gates; no room for a new leaf at 1213, 1498
   * - 22
     - fewer new registers (the estimate of a frame going ahead read from existing registers)
     - no room for a leaf at 1397, 1380
   * - 23
     - new leaves take flops within 160 um instead of 100
     - routed, setup -0.98 ns: the choice of the candidate, the new select and a 13-bit add in one
       cycle (``allowed_load``)
   * - 24
     - each resolution's delay worked out beside the choice
     - setup +0.13 ns, worst ``delayed`` (a 13-bit ripple after the late unload state)
   * - 25, 26
     - both sums formed before the unload state selects; repair aimed at 0.55 ns
     - six gate options gave no plan, then -0.20 ns (``finish_estimate``)
   * - 27
     - parked state of the sequencer and the backlog term in sets too small for a gate; gates set
       beside their stages
     - gates placed; -0.20 ns
   * - 28
     - the finish of a candidate going ahead in a register of its own; repair aimed at 0.35 ns again
     - setup +0.06 ns, worst ``queued_estimate`` of release 1.3, whose source now drives more loads
   * - 29
     - R at the grant of a frame going ahead from the usual estimate
     - -0.77 ns (``delayed``)

Attempt 28 is the layout of the release. Its worst paths are 13-bit ripple adders in the scheduler's
check, which synthesis built as ripples because its own estimate had slack, and whose new cones the
ECO places among the release's cells; the stage's repair sizes and buffers but cannot restructure an
adder. The results of attempts 24 to 29 moved by up to 0.9 ns with changes that left the logic
equivalent, so the goal of +0.30 ns is not met, and the figure stands in ``signoff/pending``.
