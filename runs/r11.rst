r11: whole sign-off of r10 with the crossing entry fixed
========================================================

The layout is that of r10. The shift mode's reset entry is gone from the crossings, and the run was
made with ``--record``, which wrote runs/signoff.csv (17 figures). It took 35 minutes::

    PASS  crossings    3 of 3 items passed
    OPEN  mutants      1 of 2 items passed, 1088 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    PASS  lvs          11 of 11 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 2092 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spe (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Timing, limits, clocks, layout and decks gave the same figures as r10 (setup +0.498 ns at ss, hold
+0.087 ns at ff, IR drop 0.362%, no DRC marker). The bench had changed between the two runs, and the
mutants check caught 24 of 30 mutants of the general draw where r10 caught 20. The open row in
signoff/pending was updated to that count.

After the run
-------------

The testbench changed again before CI ran, and the function sign-off then caught enough mutants::

    PASS  mutants      2 of 2 items passed, 150 s

so the mutants row left signoff/pending, which signoff asks for once nothing fails under a row. In
the CI run before that, the function step had failed on that row alone
(``fail pending/*: nothing fails under the pending row spe:mutants: remove the row``) and the other
five steps had passed, in 370 s in all. The removal of the row holds only together with that newer
testbench.

The project's own checks passed on the ECO netlist and DEF::

    own-checks: scan-check passed in 9 s
    own-checks: x-check passed in 3 s
    own-checks: ihp-check passed in 57 s
    own-checks: kit-check passed in 1 s
    own-checks: utilization-check passed in 10 s

The IR feed points in signoff/spe_sources.toml were from an older outline, 2.76 um narrower, so the
east ends of the met5 straps were fed that far inside their ends. They were made again from the
current placement, and the IR check alone gave the same drop::

    drop/VDD 0.36239 % (at most 3), 6.52 mV at u_bank0.u_macro (1391.27, 340.25)
    drop/VSS 0.35094 % (at most 3), 6.32 mV at u_bank0.u_macro (1391.27, 340.25)

CI with the row removed passed::

    ci: 290 s in all
    6 passed, 0 failed

Not checked
-----------

The signoff verdict does not include the insertion and skew script, which still misses its aims at
ss (see r10 and signoff/pending). Density was not checked, since the configuration does not ask for
it, and no metal fill was added. The SRAMs are black boxes in DRC and LVS, and their timing rests on
the derated typical view.
