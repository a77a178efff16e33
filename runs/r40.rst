r40: release 1.5, setup and clock-slew goals after r39
======================================================

Quick sign-off runs only (``signoff run signoff/spe_eco.toml --only slack,electrical,clocks,frozen``);
no whole sign-off run was made, so release 1.5 stays as r39 recorded it.

Synthesis
---------

The ECO's synthesis builds operators that are the same as in the release's synthesis as that run
built them, and puts a margin of 2.0 ns on the paths that end at the scheduler's estimate and check
registers. The patched netlist grew from 39,571 to 39,747 cells; the register comparison with the
release still finds the same 253 changed registers, and the stage copies 3,200 cone cells.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - r40a
     - the new synthesis; neighbouring clusters of new flops joined (22 leaves); gates found stages
       by their registers
     - stage +0.21 ns; quick sign-off setup +0.389 ns, clock-pin slew 150.5 ps at tt on
       ``admission_leaf_20`` (0.134 pF routed for 0.082 estimated), clocks fail
   * - r40b
     - new leaves' nets on met3 and met4 at double spacing
     - stage -0.05 ns; not signed off; dropped
   * - r40c
     - leaf load estimated with the wire at twice the half perimeter, at most 0.095 pF
     - no stage with room for the 10th leaf, then none for the new quarter stages either
   * - r40d
     - leaf estimate at most 0.080 pF; a new quarter stage beside a centre stage where none has room
     - one clkinv_4 quarter stage on ``clock_tree_clk_free_centre_copy_15``; stage -0.16 ns; quick
       sign-off setup +0.003 ns, clock-pin slew 120.4 ps at tt, hold +0.123 ns, all four groups pass

The setup figure of the stage follows the clock arrivals of release registers more than the new
cones: in r40d the worst path is ``queued_estimate`` of release 1.3 (six fa_1 ripple stages from
``frame_estimate``), whose launch and capture leaves sit on quarter stages that took new loads.

Mutants
-------

The case ``free_r1`` (onebin run; R0 at 512 points and one bin, R1 and R2 at 64 points and four and
two bins, phases 0, 103 and 52) makes mutant 26 of the draw drop R0 frame 3 and passes on the
patched RTL; the bench, coverage and mutant checks then gave 27 of 30 with survivors 10, 12 and 25.
By our reading of the RTL, mutant 10 acts only on the sequencer's size while it is idle, which every
take sets again, and mutant 25 acts only on R while both halves are busy, so neither reaches an
output. This is reasoning, not a proof.

What failed or went unchecked
-----------------------------

- No whole sign-off run on either layout.
- Setup goal (r40d) and clock-slew limit (r40a) missed; ``clock_leaf_clk_16`` of the release reads
  132 ps at tt on both layouts, over the goal of 130, with its net unchanged.
- The equivalence of the patched RTL with its new synthesis stays without an answer, also with the
  resets named (469 registers without a partner).
- The ``BINS`` void has no run that reaches it.
