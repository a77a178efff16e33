r42: release 1.5.1, the release run
===================================

``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` on a clone of commit f660c8d. The clone
was made at 81b43b7 and built the layout of release 1.3 and the ECO from its own files; it took the
stage change of 5857375 and the later commits by ``git pull``, which change no input of the layout
after 5857375, and make rebuilt the ECO stage alone. Its DEF of the ECO is byte for byte that of the
recording run r41.

Verdicts
--------

::

  SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS spe_eco: 31 passed; not applicable: rebuilt, levels, faults
  own-checks: 8 passed, 0 failed (scan, x, ihp, kit, utilization, mutant proof, trace comparison, equivalence)
  clocks: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 within 4.0 ns insertion and 0.7 ns skew
  handoff-check: 3 passed, 0 failed (SDCs read back, timing views against the routed block within
  7, 1 and 1 ps at ss, tt and ff for 20 ps allowed, abstract of release 1.5.1)

The figures equal those of r41: setup +0.378 ns at ss, hold +0.104 ns at ff, clock-pin slew 126.1 ps
at tt, 126.29 mW, 4,348 cells added and 1,373 removed, none moved or resized, mutants 27 of 30 and 20
of 20, lines 99.7% and branches 98.2%.

What failed or went unchecked
-----------------------------

- The project's clock stage report still reads 9 of 1,442 clock nets over the constraints' 0.23 ns at
  ss, all nets of release 1.3, worst 0.250 ns. The sign-off does not judge clock nets against that
  limit.
- Mutants 10 and 25 survive without a case, as in r41.
- Metal density and timing with fill are not checked.
