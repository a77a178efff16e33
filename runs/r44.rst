r44: release 1.5.2, the release run
===================================

``make signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` on a clone of commit a217f79. The clone
was made at 5612bfd, while the recording run r43 ran, and built the layout of release 1.3 with its
clock repeaters and the ECO from its own files, in an empty build folder; it took the record of r43
by ``git pull``, which changes no input of the layout, so make rebuilt nothing before the sign-off.
Its DEF of the ECO is byte for byte that of the recording run r43.

Verdicts
--------

::

  SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS spe_eco: 31 passed; not applicable: rebuilt, levels, faults
  own-checks: 8 passed, 0 failed
  clocks: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 within 4.0 ns insertion and 0.7 ns skew
  clock nets: 1464 nets and 9685 pins read, 0 pins on 0 nets over their clock path limit, worst 0.2214 ns at u_overlap1.u_macro/clk1
  clock nets: 1496 nets and 10020 pins read, 0 pins on 0 nets over their clock path limit, worst 0.2217 ns at u_overlap1.u_macro/clk1
  handoff-check: 3 passed, 0 failed (SDCs read back, timing views against the routed block within
  6, 2 and 1 ps at ss, tt and ff for 20 ps allowed, abstract of release 1.5.2)

The figures equal those of r43: setup +0.337 ns at ss, hold +0.060 ns at ff, clock-pin slew 119.5 ps
at tt, 126.58 mW, 4,391 cells added and 1,373 removed, none moved or resized, mutants 27 of 30 and 20
of 20.

What failed or went unchecked
-----------------------------

- The sign-off's electrical check holds clock pins to the design limit of 0.75 ns; the clock path
  limit of 0.23 ns rests on the project's own check, which passed on both layouts.
- Mutants 10 and 25 of the ECO's draw survive with no case; mutants 11 and 12 rest on the own proof.
- The ``BINS`` void after a change of ``BINS`` still has no run that reaches it.
- Metal density and the timing with the chip's fill are not checked.
