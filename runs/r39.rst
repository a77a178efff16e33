r39: release 1.5, the recording run
===================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 4b22e37 (the working tree equal to it): the layout of
release 1.3 rebuilt, the ECO of release 1.5 (attempt 28 of run r38) on it, the sign-off of both
configurations, the own checks on the ECO's layout and the clock script. The size bar of both
configurations is the requirements' planned 38,000 cells (a bar of 57,000).

Verdicts
--------

::

  SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FAIL  goals        18 of 20 items passed, 0 s
          fail clock_slew_ps: 142.52 (at most 130)
          fail setup_slack_ns: 0.16117 (at least 0.3) [open: ...]
  SIGNOFF FAIL spe_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
  own-checks: 6 passed, 2 failed (ihp-check, eco-equiv)

Every other check of ``spe_eco`` passes: lock, design, size (39,561 cells), structure, equiv, bench (16
items, the new cases among them), coverage (99.7% of lines, 98.2% of branches), gatesim (24), mutants
(26 of 30 and 20 of 20 of the control draw), crossings, placement, routing, grid, IR, antenna, DRC,
LVS, electrical, corners, slack (limits), frozen, power and the SDC checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4.1 (r37)
     - Release 1.5 (r39)
   * - Setup at ss, func
     - +0.401 ns
     - +0.161 ns (goal 0.30 missed)
   * - Hold at ff
     - +0.131 ns
     - +0.130 ns
   * - Clock-pin slew at tt
     - 125.6 ps
     - 142.5 ps (goal 130 missed, limit 150 met)
   * - Insertion and skew at ss
     - 3.18 and 0.36 ns
     - 3.19 and 0.36 ns
   * - Workload power at tt
     - 125.85 mW
     - 126.46 mW
   * - Cells added, removed, moved, resized
     - 1,618, 301, 0, 0
     - 4,474, 1,373, 0, 0
   * - Synthesized cells
     - 38,527
     - 39,561
   * - Mutants caught
     - 28 of 30
     - 26 of 30
   * - Utilization of the core
     - 47.2%
     - 48.4%

What failed or went unchecked
-----------------------------

- The two goals above, listed in ``signoff/pending`` with their causes (run r38 for the setup paths).
  The clock-pin slew comes from the six clock gates of the detector's registers, which stand beside
  their quarter stages and drive the wire to their registers.
- The own equivalence checks of the patched RTL against its synthesis and of the IHP netlist against
  the patched RTL end without an answer (no relation between the registers; 469 registers without a
  partner in the first). The IHP netlist passes the twelve runs of the patched testbench, and the
  sign-off's own equiv and rtl checks of the ECO pass. The cause was not found in this run.
- Four mutants of the draw survive: 10 (the size of the frame that resumes after a frame went ahead,
  bit 1 stuck at 1), 12 (the known clock gate survivor with its own proof), 25 (the load of a
  256-point frame in the estimate of a frame going ahead) and 26 (bit 5 of the delay that a candidate
  puts on half 1). After this run the case ahead_128 (R0 and R2 at 64 points, R1 at 128, 50% overlap,
  one bin per point) was added to the onebin run: 31 of its 66 R1 frames wait for a 64-point frame and
  resume, and a Verilator build of mutant 10 fails it (R1 frame 4 point 0 wrong). No sign-off draw has
  run with it. Mutants 25 and 26 still need cases.
- No release run on a clean clone followed, because the ECO is not signed off.
