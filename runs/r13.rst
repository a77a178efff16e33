r13: clock script over every sink, on the r12 layout
====================================================

The clock script judged insertion and skew only at the port registers and the SRAM clock pins. The
limits of the specification (section Clock tree) hold for every sink of each clock, so the script now
takes every register, lockup latch and SRAM clock pin of ``clk`` and ``cfg_clk``, at ss, tt and ff,
and still prints the port registers and SRAMs on a line of their own (``interface``), the group that
the neighbours balance against. Latency is the mean of the early and late rising arrival, without
derate, from the clock's edge at the port, as before.

Run on the routed layout of r12 (commit ab70fa4), it fails at ss and passes at tt and ff::

    corner       clock    group        pins   min (ns)  mean (ns)   max (ns)  skew (ns)
    ss_100C_1v60 clk      interface    1067      3.840      4.518      4.730      0.889
    ss_100C_1v60 clk      all_sinks    7773      3.840      4.507      4.740      0.899
    ss_100C_1v60 cfg_clk  all_sinks     239      4.250      4.340      4.454      0.204
    clocks: ss_100C_1v60 clk insertion 4.740 ns over 4.0 ns; ss_100C_1v60 clk skew 0.899 ns over 0.7 ns;
            ss_100C_1v60 cfg_clk insertion 4.454 ns over 4.0 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, skew (ns)
     - ``cfg_clk`` insertion, skew (ns)
   * - ss 100 C 1.60 V
     - 4.740, 0.899 (fail)
     - 4.454, 0.204 (fail)
   * - tt 25 C 1.80 V
     - 2.750, 0.522
     - 2.561, 0.126
   * - ff -40 C 1.95 V
     - 1.911, 0.363
     - 1.760, 0.089

The 30 ``clk`` and 29 ``cfg_clk`` lockup latches of that layout are counted as sinks; the clock
gates are nodes of the tree, not sinks.
