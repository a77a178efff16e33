r29: clock tree by structure and power recovery
===============================================

Release 1.1 (r28) balanced its clock tree by padding: the ECO stage put 2,322 ``clkbuf_2`` ahead of
689 of the 697 leaf buffers, to bring every leaf group to the latest group of either clock. This
record covers the layout runs that replaced that tree and recovered the power, on commits 5d99b63
to d326bc9, each judged with the clock script, the stage table (``scripts/clock_stages.tcl``) and
``signoff run --only power`` (later ``power,slack,electrical,clocks``) in a folder of its own. Every
run started from the same placement, because the flow is unchanged up to the clock tree.

Cause
-----

The stage table of the r28 layout, before its ECO, at ss on the extracted wires:

* One first-level ``clkinv_16`` drove four quarter centres up to 1 mm apart, 0.486 pF (0.558 pF after
  the ECO), with 0.512 ns of slew. 68 clock nets were over 0.23 ns.
* A gated register saw the clock gate (0.50 ns at its load of four ``clkbuf_16``) and a buffer where
  a free register saw two inverters, 0.3 ns more. Gated branches longer than 1,150 um had a repeater
  stage (0.47 ns) that the others lacked.
* The leaf groups' mean arrivals spread from 2.02 to 3.47 ns, with the decimator's 108 groups the
  latest, so padding every group to the latest took 2,322 buffers and 5.06 mW.

Fix
---

The specification, section Clock tree, gives the new structure: the same seven stages for every
domain below the root, a ``clkbuf_4`` at the head of the free sinks for the gate's delay, stages
split and sized by load against bounds from the Liberty tables, repeaters on routed nets over
0.215 ns, and delay only for groups outside a 0.30 ns budget, placed on the branch. The constraints
hold every clock net to 0.23 ns at ss. The power recovery stage (``flow/recover.tcl``) then takes cell
sizes down where the setup slack at their output is 0.55 ns or more and their load 0.025 pF or less.

Steps on the way, each found from the stage table or a report:

* The tree builder's first estimate saw no clock wires, because the clocks were still ideal there;
  the clocks are now propagated before the split.
* Cells at the root sat on one point until legalized, which hid their wires; each split round now
  legalizes first.
* The route stage's slew repair put a buffer between the decimator's clock gate and its first feed
  stage, against the 20% margin below the new clock limit. That buffer was no tree cell, so the ECO
  did not see the decimator's 128 leaf groups and left them 0.25 ns late. The clock nets are now kept
  from the repairs, and the ECO stops unless it reaches every leaf buffer from the ports. On that
  layout the check failed as it should::

      Error: eco.tcl, 95 eco: 128 of 720 leaf buffers are not reached from the clock ports through the tree's cells

* Clock nets into the channels between stacked SRAMs were routed round the macros, up to 1,700 um for
  900 um of distance. The upper cells now keep 45 um from every macro, the far domains' feed stages
  follow an L-shaped path over the least macro area, and the ECO repeats any single-load net still
  over 0.215 ns on the extracted wires.
* The router's own power recovery resized no cell of the routed block, so the stage takes the sizes
  down itself. Smaller drivers on long nets left 21 data pins over the 0.75 ns limit at sign-off
  (1.267 ns worst); a last repair on the extracted wires left 2 (0.761 ns); keeping the size of any
  driver whose load is over 0.025 pF cleared them.

Power
-----

Workload power at tt, from the sign-off's instance table by class (``scripts/power_classes.py``).
The SRAM row is the 34.1 mW of the table and 50 mW counted at 5 mW a macro.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree cells
     - Delay buffers
     - Registers
     - Combinational
     - SRAMs
     - Total (mW)
   * - r28 (release 1.1)
     - 13.70
     - 5.06
     - 16.62
     - 14.51
     - 84.10
     - 133.99
   * - new tree, branch balance (first)
     - 15.25
     - 0.41
     - 16.64
     - 14.47
     - 84.10
     - 130.86
   * - fuller leaf groups, shares of equal count
     - 14.58
     - 0.16
     - 16.64
     - 14.56
     - 84.10
     - 130.03
   * - stage sizes by load
     - 13.55
     - 0.17
     - 16.63
     - 14.65
     - 84.10
     - 129.11
   * - power recovery, one round at 0.80 ns
     - 13.58
     - 0.17
     - 16.51
     - 13.66
     - 84.08
     - 128.00
   * - two rounds at 0.60 ns, ``clkinv_4`` for the lightest stages
     - 13.50
     - 0.15
     - 16.44
     - 13.60
     - 84.06
     - 127.75
   * - leaf bound 0.062 pF, recovery at 0.45 ns
     - 12.97
     - 0.06
     - 16.45
     - 13.61
     - 84.07
     - 127.16
   * - leaf bound 0.058 pF, recovery at 0.55 ns
     - 13.31
     - 0.16
     - 16.44
     - 13.61
     - 84.07
     - 127.60
   * - repeaters and channel clearance, last repair on extracted wires
     - 13.68
     - 0.20
     - 16.43
     - 13.92
     - 84.06
     - 128.29
   * - recovery only where the load is 0.025 pF or less (release)
     - 13.58
     - 0.20
     - 16.58
     - 14.03
     - 84.09
     - 128.48

The power goal of 127.0 mW was met by none of the layouts that also met the other limits. Three
attempts, each from a different cause, are in the table:

#. The tree rebuilt by structure, with delay only outside the budget and on the branch, removed
   4.9 mW of delay buffers, but the split stages added 1.5 mW of tree (130.0 mW).
#. Stage sizes by load took 1.0 mW off the tree, and the recovery 1.0 mW off the logic (127.8 mW).
#. Tighter bounds went further but broke a limit each: the 0.062 pF leaf bound (127.2 mW) left a leaf
   at 0.235 ns and the setup slack at +0.29 ns in the flow, the 0.058 pF bound (127.6 mW) left a feed
   net at 0.345 ns before the repeaters existed, and the repeaters, the channel clearance and the
   repair that the data slew limit needed took the figure back to 128.3 to 128.5 mW.

The SRAMs take 84.1 mW and the registers 16.4 to 16.6 mW, both fixed by the frozen RTL, so the tree,
the delay buffers and the logic have 26.4 mW of the 127.0 mW goal. The release layout gives them
27.8 mW. The goal stands in the pending list with the release figure.

What failed or went unchecked
-----------------------------

* The power goal, as above.
* These runs judged power, slack, electrical limits and clocks only. The release run (r31) runs
  every check.
* Each figure above is from its own layout, and only the last row's layout is kept.
