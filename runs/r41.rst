r41: release 1.5.1, layouts and the recording run
=================================================

Release 1.5.1 is the ECO of release 1.5 with two reads of the patched RTL mended and the layout stage
changed so that the setup and clock-pin slew goals hold together. Four layouts were made on the
routed database of release 1.3, each judged by a quick sign-off (``signoff run signoff/spe_eco.toml
--only slack,electrical,clocks,frozen``) before any whole run.

Setup of release paths
----------------------

Layout r41a is the stage of r40d rebuilt on this machine (setup +0.003 ns, the same as r40d). Its
worst path runs from ``u_scheduler.frame_estimate[1][0]`` to ``queued_estimate[1][1][2]``, both of
release 1.3. The register's output had gained two cone cells and 0.03 pF of wire, which added 0.21 ns
to its clock-to-output and 0.18 ns to the inverter behind it::

  release 1.3   frame_estimate[1][0]/Q  fanout 2  0.01 pF  0.68 ns   slack +0.47 ns
  r41a          frame_estimate[1][0]/Q  fanout 4  0.04 pF  0.89 ns   slack -0.16 ns

The stage now hangs the new loads of a register on a buffer beside its output wherever the release's
slack through that output is under 1.5 ns (52 of the 540 registers that the cones read). The timing
repair on global routes then reached the release's own +0.45 ns, against -0.18 ns before.

Reads past the end of an array
------------------------------

The equivalence of the patched RTL with its synthesis had ended without an answer since release 1.5
(469 registers without a partner). The cause was in the patch: ``half_size[2*(~half) +: 2]`` widens
the one-bit half to 32 bits before the inversion, so the index lies far past the 4-bit vector. A
four-state simulator reads x there, while synthesis truncated the index and built the intended half.
The same line read ``frame_estimate[compare_resolution]``, a 3-entry array, with a 2-bit index. The
reference model kept both x reads, so the checker's register matching stalled at the first step. The
patch now reads ``half_size[{~half, 1'b0} +: 2]`` in the pass sequencer's port and in the check, and
the check's estimate through a full select (code 3 never occurs, and reads R1). Both own equivalence
checks then pass: the patched RTL against its synthesis in 27 s and the IHP netlist against the
patched RTL. Verilator, which the sign-off's bench and the real-time sweep use, already built the
intended half, so their results stand.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Stage setup (extracted)
     - Quick sign-off
   * - r41a
     - r40d rebuilt
     - -0.16 ns
     - setup +0.003 ns, clock-pin slew 120.4 ps
   * - r41b
     - register outputs isolated
     - +0.17 ns
     - setup +0.337 ns, clock-pin slew 120.9 ps, hold +0.130 ns, 4,485 cells added
   * - r41c
     - the mended RTL, synthesized again (39,603 cells)
     - +0.23 ns
     - setup +0.364 ns, clock-pin slew 126.4 ps, hold +0.130 ns, 4,355 cells added
   * - r41d
     - diodes allowed on the new clock nets
     - +0.15 ns
     - setup +0.378 ns, clock-pin slew 126.1 ps, hold +0.104 ns, antenna clean, 4,348 cells added

The whole sign-off of r41c (``make signoff SIGNOFF_FLAGS=--record`` on 81b43b7) passed every check of
``spe``, and of ``spe_eco`` every check it reached but one. The own checks passed eight of eight. The
one failure was an antenna::

  FAIL  antenna      0 of 1 items passed, 379 s
          fail nets: 1 nets break an antenna rule: admission_leaf_15_out on met3 at
          u_scheduler.level[0]$_DFF_P_/CLK (ratio 446.74, at most 400.00)

The stage's own check had listed it too, after three rounds of diode repair. The new leaves' nets are
under dont_touch, which the repair respects, so it never placed a diode there. The stage now lifts
dont_touch on the nets it made for the repair. That run was stopped before its gatesim, mutants and
goals checks, since the layout was replaced.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record`` on commit 8aa0c8c (layout r41d)::

  SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  FAIL  goals        20 of 22 items passed, 0 s
          fail pending/setup_slack_ns: nothing fails under the pending row spe_eco:goals:setup_slack_ns: remove the row
          fail pending/clock_slew_ps: nothing fails under the pending row spe_eco:goals:clock_slew_ps: remove the row
  SIGNOFF FAIL spe_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
  own-checks: 8 passed, 0 failed

Every goal is met. The two failed items are the pending rows of release 1.5, which the command asks to
remove once nothing fails under them, so the pending list was removed after the run, with the rows of
the two own equivalence checks. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r39)
     - Release 1.5.1 (r41)
   * - Setup at ss, func
     - +0.161 ns
     - +0.378 ns
   * - Hold at ff
     - +0.130 ns
     - +0.104 ns
   * - Clock-pin slew at tt
     - 142.5 ps
     - 126.1 ps
   * - Insertion and skew at ss (sign-off)
     - 3.19 and 0.36 ns
     - 3.19 and 0.36 ns
   * - Workload power at tt
     - 126.46 mW
     - 126.29 mW
   * - Cells added, removed, moved, resized
     - 4,474, 1,373, 0, 0
     - 4,348, 1,373, 0, 0
   * - Cells of the patched synthesis
     - 39,747 (r40)
     - 39,593
   * - Mutants caught, general and control draws
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - Own checks
     - 6 of 8
     - 8 of 8

What failed or went unchecked
-----------------------------

- The run's verdict is FAIL on the two stale pending rows alone; the release run is the verdict of the
  release.
- Mutants 10 and 25 survive with no case. Our reading is that neither reaches an output, which is not a
  proof.
- The project's clock stage report reads 9 of 1,442 clock nets over the constraints' 0.23 ns at ss,
  all nets of release 1.3 (7 of them over on its own layout), worst 0.250 ns.
- The ``BINS`` void after a change of ``BINS`` still has no run that reaches it.
