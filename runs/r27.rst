r27: own proof of mutant 12
===========================

The sign-off command's mutant proof leaves general mutant 12 undecided (r20, r23): it cuts the
decimator's clock gate out and finds a difference at the gate's clock pin. r25 proved the consumer side
in a scratch model but left the decimator itself undecided. This run adds the proof of mutant 12 to the
own proof (``make mutant-proof``, ``scripts/mutant_proof/run.py``, specification section Mutant proof),
so that both survivors of the sign-off's draw now have an own proof in place of the command's. Figures
come from ``python3 scripts/mutant_proof/run.py --controls`` on the working tree of this commit (the RTL
of release 1.1), one proof at a time on one core each.

Mutant 12
---------

The mutant feeds the decimator's clock gate the inverted clock. The gate's latch then opens while the
clock is high, and the 45 registers behind it load on the falling edge, half a cycle before the rising
edge at which they load without the mutant, from values that do not change within the cycle. The
proof has four parts:

.. list-table::
   :header-rows: 1

   * - Claim
     - Model
     - Result
   * - 12 decimator: with the mutant and without it, in a model with both clock edges (a step is half
       a cycle; reset, scan_en, running and closing change only with a rising edge, in_valid and
       in_data in any step): overrun, sample_valid and the registers that load on the rising edge in
       both are equal at all times, every register pair after each rising edge, and each part of the
       sample words before each rising edge unless that edge loads the part (terms L0 to L2)
     - 3,779 registers, 59,959 AND gates; the six coefficient products cut out as functions (equal
       operands give equal products in both copies and in consecutive steps of one copy; zero gives
       zero)
     - proved by k-induction, 172 s: no failure in 24 steps from the start (49 s), inductive step
       over three steps after merging equal nodes (122 s)
   * - 12 sample words held while valid: without the mutant, sample_valid[R] is never high in a
       cycle in which L_R holds
     - 21 registers after the cone of the property
     - proved by reachability, under 1 s
   * - 12 overlap buffer 0, 1, 2: buffers whose sample words differ only in cycles without a valid
       sample give the same outputs, SRAM pins whose enable is low aside
     - 160 to 162 registers
     - proved by reachability, under 1 s each
   * - 12 structure: the sample words reach only the buffers, part R buffer R with sample_valid[R];
       the held inputs come from registers outside the decimator that load on the rising edge of
       clk (three: the scheduler's running, the register block's closing and the core reset), from
       constants and from the port scan_en
     - the elaborated top, read by a Yosys script (``scripts/mutant_proof/structure.py``)
     - holds, 2 s
   * - control: the decimator's sample words compared before every rising edge
     - as 12 decimator
     - refuted in step 4
   * - control: part 0 loaded in the cycle before its valid, held while valid
     - as above
     - refuted in frame 2
   * - control: buffer 0 with words equal only in bits 0 to 30 while valid
     - as above
     - refuted in frame 1
   * - control: structure with buffer R given part R+1, and with held inputs allowed from no register
     - as above
     - both fail

The run prints::

    mutant proof: 11 scheduler                                     PROVED        18 s
    mutant proof: 11 scheduler, estimate compared in every cycle   REFUTED        1 s
    mutant proof: 12 structure                                     HOLDS          2 s
    mutant proof: 12 structure, buffer R given part R+1            BROKEN         3 s
    mutant proof: 12 structure, held inputs from no register       BROKEN         3 s
    mutant proof: 12 sample words held while valid                 PROVED         0 s
    mutant proof: 12 sample words held while valid, a load before the valid REFUTED        0 s
    mutant proof: 12 overlap buffer 0                              PROVED         0 s
    mutant proof: 12 overlap buffer 0, words equal but for bit 31  REFUTED        0 s
    mutant proof: 12 overlap buffer 1                              PROVED         0 s
    mutant proof: 12 overlap buffer 2                              PROVED         1 s
    mutant proof: 12 decimator                                     PROVED       172 s
    mutant proof: 12 decimator, sample words compared before every edge REFUTED       38 s
    mutant proof: 11 engine                                        PROVED       430 s
    mutant proof: 11 engine, products not assumed equal            REFUTED        2 s
    mutant proof: PASS

How the parts fit: before each rising edge, where the overlap buffers and every other register take
them, overrun and sample_valid are equal, and a part whose sample is valid is not loaded by that edge,
so it is equal too; the buffers then give the same outputs. In the high half of each cycle the
decimator's outputs are equal outright, so a buffer's combinational outputs are equal in both halves.
The rest of ``spe`` is the same in both designs, and the held inputs depend on no register of the
decimator, so by induction over the cycles both designs drive the same ports and make the same SRAM
accesses. The terms L0 to L2 are the same text in the decimator claim and in the claim on held sample
words, so the chain holds whether or not they match the RTL's load conditions; the decimator claim
shows that they do wherever it matters.

The two-edge model (``scripts/mutant_proof/prepare.py``, P_EDGES) has no state of its own besides the
clock level: a register loads at the step that ends with its edge, one behind a gate on the clock in a
step with the clock low and one behind the gate on the inverted clock in a step with the clock high,
each if the gate's GATE or SCE input is high in that step, which is what the gate's latch holds at the
edge.

How it was found:

* r25's model, built with Yosys's clk2fflogic, carries for every register a copy of its last clock
  level and data; in induction these are free, so k-induction stayed undecided up to 4 frames and
  reachability ran out of time.
* The new model without clk2fflogic: reachability with the products in both copies reached frame 11
  in 1,800 s without converging. It cannot state the relation between the copies before a rising
  edge, where the mutant's registers hold the values that the edge will load in the other copy.
* k-induction states it through the step before: after the falling edge the mutant's registers hold
  what the rising edge then loads into the other copy, from the same register values. Over two steps
  the inductive step stayed undecided after 600 s with the products in, and after 100 s with them cut
  out; merging equal nodes first (fraig) decided it in 113 s, and with three steps in 122 s. A first
  cut without the zero product failed in step 1, because the copy without the mutant loads its
  registers at the first rising edge and the mutant only at the first falling edge.
* Phase abstraction of the model (two steps per frame) with signal correspondence merged no register
  pairs, and was dropped.

Limits of the proof: the models start from zeros, as the command's proof does; the four held inputs
must change only with a rising edge, which the structure check shows for the three that come from
registers and which holds for scan_en because the function mode holds it at 0 (the testbench sets it
once, before the first edge); and the gate latch is taken as the kit cell's behaviour, its data held
through each half cycle. A proof of the whole design with the mutant was not attempted.

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r27
   * - Mutants caught by the sign-off check, general and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20 (unchanged; the sign-off is not run again here)
   * - Survivors proved by the own proof
     - 11
     - 11 and 12
   * - make mutant-proof, one core (sum of the printed times)
     - 449 s (r25)
     - 670 s
