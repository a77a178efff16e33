r23: surviving mutants, fourth pass
===================================

Release 1.1 (r22) left general mutants 11, 12 and 24 alive. Mutant 24 is now killed by a directed
segment; 11 and 12 stay survivors, for the reasons below. Figures come from the function sign-off
(lock, design, testbench, coverage, mutants) on commit 34078a7 and from the Verilator and four-state
simulator runs of the bench on that commit.

Mutant 24
---------

The mutant sets the scheduler's unload marker of a half one cycle early, so the half's remaining
time R takes its unload value, G * 4/K + G/8 + 16, at the end of the second cycle of the unload
instead of the third. Only one value of R differs: the one seen in the third cycle of the unload.
For a 512-point frame at four bins per point the design still has the counted-down 154 there, and
the mutant already has the unload value 160; from the fourth cycle both read the same.

That cycle reaches the admission check as D, the other half's free time, when a frame with slack
has its first check in exactly that cycle, and the check decides on D. The check then compares D
with T(r) of a 512-point resolution, which moves in steps of 6 cycles for R0, so the threshold must
also fall between 154 and 160 (T(0) = 156 is the only such value). Random configurations did not
reach it:

.. list-table::
   :header-rows: 1

   * - Scratch search (plain RTL against the mutant, probe copy of the testbench)
     - Configurations
     - Result
   * - random sizes, overlaps, bins per point, phases and input gaps, trace timing compared
     - 3,793
     - no change
   * - one resolution with slack and two at 512 points, check outcomes compared cycle by cycle
     - 3,000
     - no check decided differently
   * - R0 and R1 phases, with the first R2 frame's unload start located (two grids)
     - 768
     - map of where half 1 is free in that unload
   * - R0 phases 150 to 175, R1 phases 128 to 136, one longer input gap of 0 to 23 cycles
     - 1,872
     - 45 with a check outcome changed, 1 with a grant changed

The one configuration is the case ``unload_r2``: R0 at 512 points, four bins per point and no
overlap, R1 at 128 points, four bins per point and no overlap, R2 at 512 points, four bins per point
and 50% overlap, phases 160, 132 and 0, and a gap of 26 cycles before R0 sample 8290. R1 frame 15
falls due in the first cycle of the unload of R2 frame 0, with half 1 free and T(0) = 156. The
specification (section Verification) derives the outcome from the admission estimate: D = 154 is 2
cycles inside T(0), R0 is the only frame end before F + 320, so the frame is admitted at once and
waits only while the R2 unload takes port B. The segment runs in the ``onebin`` run and requires R1
frame 15 to send its first word 40 to 100 cycles later after its due sample than R1 frame 14, which
finds the engine idle.

.. list-table::
   :header-rows: 1

   * - Design
     - Grant of R1 frame 15
     - First word after the due sample
     - Later than R1 frame 14
   * - RTL (Verilator, and the four-state simulator for the onebin run)
     - 5 cycles after its due cycle, half 1
     - 588 cycles
     - 61 cycles (passes)
   * - mutant 24 (the command's mutated design, run by hand)
     - 151 cycles after its due cycle, half 0, once the R2 frame frees it
     - 658 cycles
     - 131 cycles::

           BENCH FAIL unload_r2: R1 frame 15 comes 131 cycles later than R1 frame 14, not 40 to 100 [run onebin, ...]

The case is exact to the cycle. With the input gap one cycle shorter or longer, the plain RTL and
the mutant decide alike (both admit at once, or both wait), and in the grid above no other phase
pair gives a change of grant. The bench runs on a frozen RTL, so the case stays valid as long as
the RTL does; any change of the engine's timing would need the case to be found again.

.. list-table:: Function sign-off on commit 34078a7
   :header-rows: 1

   * - Figure
     - r22
     - r23
   * - General draw caught
     - 27 of 30
     - 28 of 30 (bar 26), 3 others proved equivalent
   * - Control draw caught
     - 20 of 20
     - 20 of 20 (bar 14)
   * - Lines, branches covered
     - 99.69%, 97.95%
     - 99.69%, 97.95%

The twelve runs take 5.5 s of run time in Verilator (onebin 0.91 s of it), and the onebin run
passes in the four-state simulator in 1.3 s.

Survivors
---------

* 11: the pass sequencer's counter bit 6 is inverted when the last butterfly of the last pass
  issues, so the idle sequencer holds a counter 64 away from its last value. The SRAMs see that
  counter only as addresses with the enables low, and the scheduler reads the sequencer's count of
  cycles left only for a half in its passes and from the third cycle, by which time the next start
  has cleared the counter. No port can change in any input sequence, so no testbench can kill it,
  and only a proof can settle it. The command's proof stops at its time limit, undecided (r20).
* 12: the decimator's clock gate is fed the inverted clock, so its registers load on the falling
  edge, half a cycle early, from values that do not change within the cycle, and every consumer
  reads them a cycle or more later. A zero-delay simulation, which is what the mutant check runs,
  can see no port change. The command's proof cuts the clock gate out, finds a combinational network
  that differs at the gate's pin, and cannot decide it.

Both stay survivors and listed weaknesses. The mutant check passes its bars with them, so there is
no failing item under which a pending row could stand; the README lists them as open, with the
limit of the command's proof as the reason. No own proof stands in for either (see the attempt
below).

Own proof attempt for mutant 11
-------------------------------

An own proof of mutant 11 was tried in a scratch folder with Yosys and ABC and was not kept. The
clock gates were modelled as clock enables of their registers, the SRAMs cut out (their read data
as inputs shared by both copies, their pins compared only where they act), and each design started
from zeros. It was split at the sequencer's outputs:

.. list-table::
   :header-rows: 1

   * - Step
     - Claim
     - Result (ABC, property-directed reachability)
   * - sequencer
     - the sequencer with the mutant gives the same idle, half and candidate_valid, the same
       candidate fields whenever candidate_valid is set, and the same count of cycles left after
       any cycle in which it was active
     - proved in 2 s; fails in frame 50 when the count is compared in every cycle
   * - scheduler
     - two schedulers whose counts differ only after a cycle in which the sequencer was idle give
       the same outputs; a half in its passes implies an active sequencer
     - undecided after 800 s on the outputs alone; proved in 16 s with every register pair
       compared as well (the estimate of the passes only after two active cycles); fails in frame
       1 when that estimate is compared in every cycle
   * - transform engine
     - the engine reads the candidate fields only when they are valid
     - undecided: with the butterfly's multipliers in both copies, bounded model checking reached
       6 frames in 200 s and the reachability proof stayed at frame 4 for over 5 minutes
   * - whole design, both copies
     - same ports and SRAM accesses
     - undecided: signal correspondence found few pairs from random simulation, and a reachability
       run stopped at frame 30 after 310 s

The last step is missing, so 11 stays a survivor. Mutant 12 would need a model with both clock
edges, which was not tried.

