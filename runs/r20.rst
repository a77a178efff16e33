r20: surviving mutants, third pass
==================================

r17 left general mutants 11, 12, 20 and 24 and control mutant 92 alive. Each was read again in the
mutated netlist that the mutant check simulates, and the three admission mutants were traced in the
scheduler with a scratch copy of the testbench that prints the estimate, the boundary times and the
admission check every cycle. The scratch copy was not kept.

Mutant 20
---------

Mutant 20 sets bit 6 of the R2 frame-end time in the check of half 0 only (the scheduler's loop is
unrolled, and the mutant sits in one read of it). A boundary of a 512-point R2 frame between F - 64
and F then looks later than the candidate's finish F, whenever that bit is 0, so the candidate skips
the test of whether the other half is free in time. No earlier case had R2 at 512 points with a
candidate waiting for half 0, so none could see it.

The admission estimate is now given to the cycle in the specification (section Admission
estimate), and the segment ``boundary_r2`` in the ``two_due`` run follows from it. The R0 frame due
at sample 7965 takes half 1 and an R1 frame falls due during its passes. The first R2 frame ends at
sample 8191, and a trace stall from sample 8140 to eight samples past it keeps the R0 frame in
half 1. In every cycle from the R1 frame's due time to the R2 frame end, the R0 frame's free time
D is 11 cycles or more above T(2), and T(2) is below F, so the R1 frame waits and the R2 frame takes
half 0. With the values of the design's trace, the mutant's check passes from cycle 56925 on, 677 cycles
before the R2 frame end, so the R1 frame takes half 0 and the R2 frame is lost::

    BENCH FAIL boundary_r2: R2 stopped at frame 0 of 1 (point 0 of an open frame) [run two_due, ...]

R0 phases 285 to 287 all kill the mutant, and 286 sits in the middle. The segment passes in
Verilator and in the four-state simulator (1.1 s for the ``two_due`` run).

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - After (mutant run of the bench, coverage and mutants checks)
   * - General draw caught
     - 26 of 30
     - 27 of 30 (bar 26)
   * - Control draw caught
     - 19 of 20
     - 20 of 20 (bar 14)
   * - Lines, branches covered
     - 99.69%, 97.95%
     - 99.69%, 97.95%

Mutant 92
---------

The constant that mutant 92 inverts is the case label of 128 points in the load table of the
candidate, which then reads as the label of 64 points. A 64-point candidate adds 77 cycles of load
to the other half's free time D instead of 39, and a 128-point candidate 307 instead of 77, so such
a candidate is refused where the design admits it, until the other half reaches its unload.

In 480 random configurations it changed the trace timing in 26 and the order of frames across
resolutions in 3, and never which frames arrive. The order change that was examined rested on an
admission 15 cycles inside its threshold and went away when R0's phase moved by two samples, so it
made no robust case. A first directed case, with the frame end of a 512-point R2 frame, failed as
well: R2's frame end moves in steps of 96 cycles, and the candidate's finish F passed it within
those steps, so the mutant still admitted the candidate in the passes, 70 cycles late, and the trace
moved by 6 cycles only.

The segment ``load_r2`` in the ``latency`` run takes the frame end from R1, which moves in steps of
24 cycles. Each 128-point R2 frame falls due 80 samples into the passes of a 512-point R0 frame,
with half 1 free and an R1 frame end 936 cycles ahead. By the estimate (specification, section
Verification) D is 34 cycles inside T(1) and F 35 cycles beyond it, so the design admits the frame
at once, and its load holds the R0 frame's passes. The testbench measures each such R0 frame's
first word against its due sample and requires it 56 to 85 cycles later than for the R0 frame
before it. The design gives 65 cycles at all four. With the mutant, F never reaches T(1) while the
R0 frame transforms, the R2 frame is admitted only when the unload starts, and the R0 frame is not
held::

    BENCH FAIL load_r2: R0 frame 3 is held 0 cycles by the load of R2 frame 0, not 56 to 85 [run latency, ...]

R0 phases 4 to 8 all kill the mutant; the case uses 4, where the two margins are equal. The segment
passes in Verilator and in the four-state simulator.

Survivors
---------

Three mutants survive. None was proved equivalent by the sign-off command, so each stays a
survivor and a listed weakness of the testbench.

* 11: the pass sequencer's counter bit 6 is inverted when the last butterfly of the last pass
  issues, so the idle sequencer holds a counter 64 away from its last value. While idle, the
  sequencer offers no candidate, its addresses reach the SRAMs with the enables low, and its count
  of cycles left reads 64 higher. The scheduler reads that count only for a half in its passes and
  from the third cycle, by which time the next start has cleared the counter. The command's proof
  stopped at its time limit, and the same proof run without the limit stopped at its frame bound,
  undecided.
* 12: the decimator's clock gate is fed the inverted clock, so the decimator's gated registers load
  on the falling edge, half a cycle early. Every value they load comes from registers of the
  ungated clock, which do not change within the cycle, and every consumer of the gated registers
  reads them a cycle or more after they load, because accepted samples are six or more cycles apart.
  A zero-delay simulation therefore sees no change at any port. The command's proof cuts the clock
  gate out and finds the cut network combinational, so it cannot decide this mutant.
* 24: the unload progress is taken on the second cycle of an unload instead of the third. In that
  cycle the progress count already belongs to the new frame, so the remaining time of the half
  changes for one cycle only, by a few cycles (544 instead of 538 in the trace). Admission changes
  only if a check decides in exactly that cycle with its threshold in that gap. In 480 random
  configurations with at least one 512-point resolution, the trace was identical to the design's.
The same scratch search ran 40 random configurations against 11 and 12: the trace matched the
design's to the cycle in every one.

Killing 24 needs a case that fixes the cycle of a grant, and so a cycle-exact model of the
engine's progress beside the bit-exact model. That model is not built.
