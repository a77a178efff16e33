r32: clock gates for the enable registers
=========================================

Release 1.2 (r31) missed the workload power goal by 1.5 mW. Its record took the registers' 16.6 mW
as fixed by the frozen RTL, but 3,332 of the 7,933 flip-flops have an enable and were clocked in
every cycle that their unit's gate was open. This record covers the synthesis and layout runs that
gate them, on the way to commits 4be085f and b1fc6ec. Each layout was judged with
``signoff run --only power,slack,electrical,clocks`` in a folder of its own and with the clock script.
Layouts 1 to 3 were rebuilt afterwards from clean clones of commit 1a99c7e, with the settings of
each row, on 8 threads; layout 1 repeated its first figures exactly. Layout 4 is that of the release
run r33.

Synthesis and equivalence
-------------------------

Synthesis gates every shared enable of 4 to 10 bits with an ``sdlclkp`` (specification, section
Clock gating). Its report counts 344 gates for 3,167 bits, none of which keeps a multiplexer, and no
gate for 124 bits in sets below 4 (the report line is in ``tools/README.rst``).

Two of the gates (``clockgate$_59`` and ``clockgate$_61``) drive nothing in the netlist: their 24
registers, ``u_fft.stage_mask[h][11:0]``, are never read, and synthesis removes them after gating.
The floorplan step removes the two gates and joins the test enables of the others to ``scan_en``.
Of the 3,332 enable registers, 3,143 sit behind the 342 gates; 124 bits in sets below 4 keep their
multiplexers, and so do 65 more that synthesis gives no reason for. A synthesis without the
constraints' exceptions on the reset inputs gave the same counts, so those exceptions are not the
reason. Equivalence was settled on the placed netlist before
the first layout run:

* ``make equiv``: proved equivalent in 24 s, with the stages folder of synthesis as hints and
  ``scan_en`` at 0.
* ``signoff run --only equiv,rtl`` on the placed netlist: ``equiv`` 6 of 6 in 20 s, ``rtl`` 7 of 7
  in 359 s, with 1,070 of 24,563 compare points on 20,000 random cycles (the decimator's products,
  996 in release 1.2).
* ``signoff run --only equiv`` on the netlist after the tree builder, with 468 gate copies (first
  layout) and again with the unit gates split (last layout): 6 of 6 in 17 to 20 s each.

The IHP synthesis makes 407 gates with the kit's ``sg13g2_slgcp_1`` at up to 8 bits.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaf gates
     - Repeaters
     - Delay buffers
     - Latest group at ss, before the ECO (ns)
     - Slew at tt (ps)
     - Setup (ns)
     - Power (mW)
   * - 1: gates split at 0.036 pF, first feed up to 400 um
     - 666
     - 3
     - 99 (29 branches, 56 groups)
     - 3.465
     - 133.1
     - +0.506
     - 124.32
   * - 2: gates split at 0.028 pF
     - 810
     - 5
     - 126 (34 branches, 32 groups)
     - 3.887
     - 114.6
     - +0.521
     - 124.73
   * - 3: first feed up to 300 um
     - 810
     - 0
     - 124 (30 branches, 68 groups)
     - 3.563
     - 118.5
     - +0.459
     - 124.92
   * - 4: unit gates split by load
     - 810
     - 0
     - 25 (19 branches, 4 groups)
     - 3.296
     - 117.8
     - +0.486
     - 124.65

Every layout passed the four checks. Layout 1 missed the slew goal of 130 ps at
``u_decimator.sample_data[36]``: its leaf gate ``clockgate$_217`` drove 0.041 pF on the routed wires
against 0.0355 pF, because routed leaf loads came out at up to 1.26 times the estimate (99% within
1.13). The gates are now split at 0.8 of each size's bound.

In layout 2 the west domains' first feed nets, 400 um long, came out over 0.215 ns at ss and took
five repeaters. The latest group sat behind two of them in the decimator's domain::

    eco: latest group clockgate$_338 at 3.887 ns, below clock_tree_clk_gate_4_quarter_1_copy_2 (clkinv_16), clock_tree_clk_gate_4_centre_copy_3_copy_1 (clkinv_8), clock_tree_clk_gate_4_feed_2_copy_2 (clkinv_16), clock_tree_clk_gate_4_feed_1 (clkinv_16), clock_repeater18059 (clkbuf_16), clock_repeater18060 (clkbuf_16), clock_tree_clk_gate_4_feed_0_copy_4 (clkbuf_16), u_decimator.u_clock_gate.u_cell (sdlclkp_4), ...

With the first feed at most 300 um from the root, no net needed a repeater (layout 3), but the
decimator's domain stayed latest by 0.27 ns. Its stage table at ss showed why: the unit gate drove
nine first feed buffers (0.071 pF, 0.38 ns of slew) and took 0.59 ns, against 0.34 ns for the free
sinks' head, and the feed buffers behind it took 0.45 to 0.48 ns against 0.34 to 0.37 ns. In layout
4 each unit gate is split by load at the root like the free head: the decimator's in three (0.42 to
0.43 ns each), the others stay whole. The latest group moved to 3.296 ns and the delay buffers fell
from 124 to 25.

Power by class
--------------

Workload power at tt from the sign-off's instance table (``scripts/power_classes.py``); the SRAM row
is the 34.1 mW of the table and 50 mW counted at 5 mW a macro. Repeaters count with the tree.

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree cells
     - Clock gates
     - Delay buffers
     - Registers
     - Combinational
     - SRAMs
     - Total (mW)
   * - r31 (release 1.2)
     - 13.73
     - 0.05
     - 0.20
     - 16.53
     - 13.88
     - 84.09
     - 128.48
   * - 1
     - 12.71
     - 0.89
     - 0.28
     - 12.85
     - 13.48
     - 84.10
     - 124.32
   * - 2
     - 12.80
     - 1.05
     - 0.31
     - 12.86
     - 13.61
     - 84.10
     - 124.73
   * - 3
     - 12.99
     - 1.05
     - 0.38
     - 12.84
     - 13.57
     - 84.10
     - 124.92
   * - 4
     - 12.99
     - 1.07
     - 0.10
     - 12.86
     - 13.54
     - 84.10
     - 124.65

The registers fall by 3.7 mW with the gates, and the gates add about 1.0 mW. Splitting the gates at
the tighter bound (layout 2) adds 144 gate copies and 0.16 mW.

Clock script
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk`` at ss, min to max, skew (ns)
     - ``cfg_clk`` at ss (ns)
     - ``clk`` at tt (ns)
     - ``clk`` at ff (ns)
   * - 1
     - 2.941 to 3.338, 0.397
     - 3.010 to 3.255, 0.245
     - 1.706 to 1.945, 0.239
     - passed
   * - 2
     - 3.326 to 3.670, 0.344
     - 3.433 to 3.726, 0.292
     - 1.907 to 2.124, 0.218
     - 1.327 to 1.488, 0.161
   * - 3
     - 3.016 to 3.425, 0.409
     - 3.133 to 3.338, 0.205
     - 1.728 to 1.966, 0.239
     - 1.207 to 1.379, 0.173
   * - 4
     - 2.838 to 3.171, 0.333
     - 2.948 to 3.148, 0.200
     - 1.640 to 1.840, 0.200
     - 1.147 to 1.292, 0.145

The scan shift check and the x-check passed on layout 4 before the release run. The scan check was
seen to fail on a copy of that netlist with one gate's test enable tied low::

    FAIL 1 clock gates on the clock of scan flops have their test enable off scan_en, such as clockgate$_218

Its first version compared the test enable with the ``scan_en`` net itself and failed on all 821
gates of the routed netlist, whose test enables sit behind the buffers of the ``scan_en`` tree; it now
follows buffers and inverter pairs.
