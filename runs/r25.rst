r25: own proof of mutant 11
===========================

The sign-off command's mutant proof leaves general mutants 11 and 12 undecided (r20, r23), and no
testbench can kill them, since neither changes a port in a zero-delay simulation. This run adds an own
proof that stands in for the command's proof of mutant 11 (``make mutant-proof``,
``scripts/mutant_proof/run.py``, specification section Mutant proof) and records an attempt at 12 that
did not decide it. Figures come from ``python3 scripts/mutant_proof/run.py --controls`` on the working
tree of this commit (the RTL of release 1.1), on one core per proof.

Mutant 11
---------

The mutant inverts bit 6 of the pass sequencer's counter when the last butterfly of the last pass
issues, so the idle sequencer holds a counter 64 away from its last value. The proof is split at the
count of cycles left in the passes, which the transform engine gives only to the scheduler. Both
models are built by Yosys from the RTL, start from zeros as the command's proof does, model each clock
gate as the clock enable of the registers behind it, and cut the SRAMs out at the engine's ports (their
read data are inputs shared by both copies, and their pins are compared only in cycles in which their
enable is high). ABC's property-directed reachability decides each claim::

    mutant proof: 11 scheduler                                     PROVED        19 s
    mutant proof: 11 scheduler, estimate compared in every cycle   REFUTED        1 s
    mutant proof: 11 engine                                        PROVED       418 s
    mutant proof: 11 engine, products not assumed equal            REFUTED        2 s
    mutant proof: PASS

.. list-table::
   :header-rows: 1

   * - Claim
     - Model
     - Result
   * - engine: spe_fft with the mutant and without it, from the same inputs, give the same outputs,
       except the count after a cycle in which the sequencer was idle and SRAM pins whose enable is
       low; the sequencer's candidate fields agree whenever a candidate is valid
     - 4,970 registers, 52,834 AND gates, the twelve products of the complex multipliers cut out as
       functions that give equal products for equal operands in both copies
     - proved, 418 s
   * - scheduler: two schedulers whose counts differ only after a cycle in which the sequencer was
       idle give the same outputs, given that a half in its passes means an active sequencer
     - 1,321 registers
     - proved, 19 s
   * - control: the scheduler's estimate of the passes equal in every cycle
     - as above
     - refuted in frame 1
   * - control: the engines equal with their products not assumed equal
     - as above
     - refuted in frame 9

Both proved claims also compare every register pair of the two copies, which makes them inductive.
The engine leaves out the counter itself and the pipeline registers that carry the sequencer's fields
whether or not their stage is valid (read and write slots, operand and twiddle captures, the
butterfly's stages and the multipliers); what these drive is compared at the engine's outputs. The
scheduler compares its estimate of the passes only two cycles after the sequencer was active, which is
when the scheduler reads it.

How the split was found:

* A miter of the whole design (15,301 registers) stayed undecided: signal correspondence from random
  simulation paired few registers, since random inputs rarely start a transform, and reachability
  stopped at frame 30 after 310 s.
* The scheduler claim on its outputs alone stayed undecided after 800 s; with the register pairs it
  is proved in 16 to 19 s.
* The engine claim with the multipliers in both copies reached 6 frames of bounded model checking in
  200 s and stayed at frame 4 of reachability for over 5 minutes; with the products cut out it is
  proved.
* A first sequencer-only claim (the sequencer's outputs agree where they are read) was proved in 2 s;
  the engine claim contains the sequencer and replaces it.

Mutant 12
---------

The mutant feeds the decimator's clock gate the inverted clock, so the registers behind it load on the
falling edge, half a cycle early. A proof needs a model with both clock edges (Yosys's clk2fflogic,
with the kit gate's latch model and the clock as a register that toggles each step). In a scratch
folder, not kept:

* consumer side: two overlap buffers that see different sample words except in the low phase of a
  cycle with a valid sample give the same outputs and SRAM accesses, for each of the three
  resolutions: proved in 2 s each; with the words never assumed equal, refuted in frame 6;
* decimator: the mutant and the decimator give the same outputs, sample words compared in the low
  phase of a cycle with a valid sample, with every register pair compared in the high phase and the
  constant products cut out as functions: no difference in 24 frames of bounded model checking, but
  k-induction stayed undecided up to 4 frames, and reachability ended undecided at its limit of
  2,000 s, in frame 12. Without the products cut out, k-induction stayed undecided at 6 frames
  (607 s) and reachability reached frame 11 in 1,790 s.

So mutant 12 stays a survivor, with no own proof in its place.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - Mutants caught by the sign-off check, general and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Survivors proved by the own proof
     - none
     - 11
