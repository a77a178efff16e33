r12: whole sign-off after the portable placement repair
=======================================================

Placement now lifts the case analysis of scan_en and test_mode around its repair, as the routing stage
already did, in place of an option that only one router takes. The layout was rebuilt from placement
to GDS (a clean clone rebuilt the same final DEF) and signed off whole, both modes at every corner, on
commit ab70fa4, in 35 minutes::

    PASS  slack        36 of 36 items passed, 339 s
    PASS  clocks       16 of 16 items passed
            port_skew/func/ss_100C_1v60/clk pass 0.34646 ns (at most 0.5), mean 4.866
    PASS  ir           2 of 2 items passed, 1028 s
            drop/VDD pass 0.36239 % (at most 3), 6.52 mV at u_bank0.u_macro
    PASS  mutants      2 of 2 items passed, 1101 s
    PASS  lvs          11 of 11 items passed, 1217 s
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS spe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - Setup slack, func ss
     - +0.498 ns
     - +0.506 ns
   * - Hold slack, func ff
     - +0.087 ns
     - +0.085 ns
   * - Port skew, clk at ss
     - 0.350 ns
     - 0.346 ns
   * - IR drop, VDD
     - 0.362%
     - 0.362%
   * - Mutants, general and control
     - 24 of 30, open
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.5%, 97.7%
     - 99.7%, 98.0%

The project's own checks passed on the same netlist and DEF (scan shift through all eight chains, no
unknown control output, the IHP netlist through the testbench and the equivalence check, the kit
wrappers, utilization 47.3%). The clock script still fails at ss and stays open in signoff/pending::

    ss_100C_1v60 clk insertion 4.730 ns over 4.0 ns; ss_100C_1v60 clk skew 0.889 ns over 0.7 ns;
    ss_100C_1v60 cfg_clk insertion 4.409 ns over 4.0 ns

So the sign-off command passes, but the design is not signed off while that script fails. No metal fill
was added and density was not checked.
