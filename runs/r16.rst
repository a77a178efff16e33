r16: the new clock tree, routed
===============================

The tree of the specification (section Clock tree) was routed and judged by the clock script on
extracted wires at ss. Each step below fixed what the one before showed.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` min to max, skew (ns)
     - ``cfg_clk`` min to max, skew (ns)
     - What it showed
   * - Gates at the root, delay buffers placed at the tree stage from placed-wire estimates
     - 2.61 to 3.33, 0.72
     - 2.17 to 3.10, 0.93
     - the estimates miss the gated subtrees by 0.3 to 0.7 ns
   * - Balance moved to the ECO on extracted wires, 0.30 ns a buffer
     - 2.79 to 3.53, 0.74
     - 2.34 to 3.21, 0.88
     - a ``clkbuf_2`` ahead of a leaf buffer adds only 0.16 to 0.20 ns
   * - 0.18 ns a buffer, five at most
     - 3.13 to 3.57, 0.44
     - 2.68 to 3.53, 0.85
     - the free ``cfg_clk`` group needs more; hold -0.06 ns at the AXI inputs
   * - Eight at most, hold and setup repaired after the balance
     - 3.24 to 3.57, 0.33
     - 3.24 to 3.65, 0.42
     - sign-off limits: one pin at 0.793 ns of slew (0.75), a gate's buffer on 1,200 um
   * - A buffer half way along stages over 1,000 um
     - 3.44 to 3.86, 0.42
     - 3.21 to 3.80, 0.59
     - 17 such stages, all in gate subtrees far from the root
   * - Over 1,150 um
     - 3.38 to 3.75, 0.37
     - 3.20 to 3.89, 0.69
     - the root sat at the centre of the free leaf drivers only
   * - Root at the centre of all leaf drivers
     - 3.15 to 3.50, 0.35
     - 3.21 to 3.54, 0.34
     - sign-off limits: a data net at 1.005 ns of slew after the ECO's repair
   * - Slew and load repaired in the ECO after the timing repair
     - 3.15 to 3.50, 0.35
     - 3.21 to 3.54, 0.34
     - slack, limits and clocks of the sign-off pass

The last layout passed the sign-off's slack, limits and clocks (a run with ``--only
slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 158 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  clocks       16 of 16 items passed, 238 s
    figures: period_ns=13.333 setup_slack_ns=0.28912 hold_slack_ns=0.11633

The ECO put 2,322 ``clkbuf_2`` delay buffers ahead of 689 of the 697 leaf drivers. The worst setup
slack fell from +0.51 ns (r12) to +0.29 ns. The worst ends are now in ``u_loader`` and
``u_decimator``, whose registers sit furthest from the root, and whose capture clocks reach them before
the launch clocks of the loads they feed. Hold at ff rose from +0.085 to +0.116 ns. The release run
(r18) lists the ten worst paths of each kind.

Until commit 60d05b3 each leaf buffer and the net it drives had the same name. OpenROAD's SPEF reader
then took the net's internal nodes for pins of the buffer and dropped them, so the figures of the
steps above, read by the clock script, miss the wire of every leaf net, about 0.03 ns at ss. The
hand-off's view check found it (view and block 30 to 105 ps apart). The nets are now named apart, and
the clock script, the hand-off SDC writer and the view check refuse a SPEF that leaves a loaded driver
unannotated in full. On the old layout the clock script now fails::

    clocks: old.spef leaves 206 drivers unannotated (0 with a load), 634 in part
    Error: clock_check.tcl, 40 clocks: build/clocks_guard/old.spef does not reach every load, so the clock arrivals cannot be taken from it (first drivers: clock_leaf_cfg_clk_0/X clock_leaf_cfg_clk_1/X clock_leaf_cfg_clk_10/X)
