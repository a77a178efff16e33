r17: surviving mutants, second pass
===================================

r12 left mutants 11, 12, 20 and 24 of the general draw and 90 and 92 of the control draw alive. One
directed segment was added, ``deadline_r2``, as a further segment of the backpressure run (the bench
keeps its twelve runs). It starts the engine with R0 at 512 points and four bins per point, R1 off and
R2 at 256 points. ``trace_ready`` is held low from R0 sample 3400, so both halves stay taken. R2 frame
0 falls due at sample 4095 and waits inside its slack. The bench reads STATUS back to back around R0
sample 8191, which writes R2 sample b(0) + 512 - N: ``OVERFLOW[2]`` must be clear in every read that
ends before that sample and set in every read that starts six R0 samples after it. R2 samples are 16
R0 samples apart, so a drop one R2 sample early or late fails. Frame 0 of R2 must be missing, and
frames 1 and 2 must arrive after the stall. The case comes from the generator (9,000 samples,
177 kB). It kills mutant 90, which stops R2's head frame from ageing while it waits::

    BENCH FAIL deadline_r2: OVERFLOW[2] clear 6 samples after R0 sample 8191, which ends the slack of R2 frame 0

Each new check was seen to fail on a bad input: the end of the slack moved one R2 sample later or
earlier, and the wrong frame named as lost.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - After (mutant run of the bench, coverage and mutants checks)
   * - General draw caught
     - 26 of 30
     - 26 of 30 (bar 26)
   * - Control draw caught
     - 18 of 20
     - 19 of 20 (bar 14)
   * - Lines, branches covered
     - 99.69%, 97.95%
     - 99.69%, 97.95%
   * - Verilator time, 12 runs
     - 4.73 s
     - 4.74 s

Five mutants survive, and the issue stays open for them:

* 11 (the pass sequencer's counter bit 6 inverted on a pass change) and 12 (the decimator's clock gate
  on the inverted clock) change no output in a zero-delay simulation. The outputs were hashed at both
  clock edges in all twelve runs, and the hashes match the design's. Mutant 11 changes the counter
  only while the sequencer is idle, where it reaches SRAM addresses with their enables low. With
  mutant 12 the decimator's registers load half a cycle early from registers that do not change in
  that half cycle. The sign-off's equivalence proof left both undecided, so no proof stands behind
  them; they are weaknesses of the bench, not proved equivalent.
* 20, 24 and 92 (the admission estimate) only move the cycle at which a frame with slack is admitted,
  by a few cycles or until the other half starts its unload. In about 2,000 swept configurations, 800
  of them with a stall, none changed which frames arrive or their order. The specification outlines
  the estimate but does not fix it to the cycle, so the bench has no admission cycle to check against.
  Killing them needs the estimate specified to the cycle and the schedule model made to follow it.

The general draw still meets its bar with no margin, and two of its kills rest on admission timing
found by sweeping phases.
