r18: release run on commit 60d05b3
==================================

``make signoff`` and then ``make handoff`` ran in one go on a clean clone of commit 60d05b3, with an
empty build folder: synthesis, floorplan, placement, clock tree, routing, ECO and GDS, the whole
sign-off in both modes at every corner (``signoff run signoff/spe.toml -j 8 --out
build/signoff/full``), the own checks on the routed netlist and the clock script at ss, tt and ff. The
routed DEF is identical, byte for byte, to the one built step by step in the working tree.

The sign-off passed 29 checks and failed one, ``record``, because the main figures have moved since
they were recorded with r12::

    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 5.7307e+05, recorded as 5.5591e+05 (within 1.11e+04)
            fail power_mw: 133.99, recorded as 127 (within 2.54)
            fail wire_length_um: 2.9415e+06, recorded as 3.0096e+06 (within 6.02e+04)
    SIGNOFF FAIL spe (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The new clock tree adds 2,322 delay buffers and about 700 tree cells (cell area +3.1%) and toggles
more capacitance (power +5.5%), and the ECO's second repair shortened some nets. The figures of the
placement, routing and power checks were therefore recorded anew on the same layout (a run with
``--only placement,routing,power --record``), and the release is run again on that commit (r19).

Every other check passed::

    PASS  slack        36 of 36 items passed
            setup/func/ss_100C_1v60 0.30524 ns, u_loader.third_select[0][0] to u_loader.partial_low[0][0][24]
            setup/shift/ss_100C_1v60 14.692 ns
            hold/func/ff_n40C_1v95 0.14477 ns, u_detector.power_info[15] to u_detector.pair_info[15]
    PASS  clocks       16 of 16 items passed
            port_skew/func/ss_100C_1v60/clk 0.15881 ns (at most 0.5), mean 3.468
            port_skew/func/ss_100C_1v60/cfg_clk 0.20403 ns (at most 0.79998), mean 3.458
            slew/func/tt_025C_1v80 141.2 ps (at most 150), u_decimator.outer[0][15]$_DFF_P_/CLK
    PASS  ir           2 of 2 items passed
            drop/VDD 0.35439 % (at most 3), 6.38 mV at u_bank1.u_macro
            drop/VSS 0.35094 % (at most 3), 6.32 mV at u_bank1.u_macro
    PASS  mutants      2 of 2 items passed (survivors 11, 12, 20, 24 of the general draw, 92 of the control draw)
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed (density was not checked)

The own checks passed on the routed netlist::

    own-checks: scan-check passed in 10 s
    own-checks: x-check passed in 3 s
    own-checks: ihp-check passed in 56 s
    own-checks: kit-check passed in 1 s
    own-checks: utilization-check passed in 12 s
    5 passed, 0 failed

Worst paths
-----------

``make paths`` on the sign-off's parasitics gives the ten worst ends of each clock. Setup at ss, ``clk``::

    u_loader.partial_low[0][0][24]/D    0.305
    u_loader.partial_low[0][0][23]/D    0.306
    u_decimator.outer[1][15]/D          0.320
    u_loader.partial_low[0][1][23]/D    0.329
    u_decimator.inner[0][15]/D          0.376
    u_loader.partial_low[0][1][22]/D    0.378
    u_decimator.outer[0][15]/D          0.394
    u_decimator.middle[1][16]/D         0.407
    u_decimator.middle[1][15]/D         0.408
    u_decimator.inner[0][16]/D          0.409

Setup at ss, ``cfg_clk``: 4.17 ns at the worst (a lockup latch into ``u_axi_regs.write_data[30]``).
Hold at ff, ``clk``: 0.145 to 0.151 ns (``u_detector.pair_info``, ``u_buffer2.ram_b_addr``,
``u_decimator.product_outer``, ``u_loader.capture_low``); ``cfg_clk``: 0.171 to 0.190 ns
(``u_cfg_reset_sync.second_stage``, ``u_axi_regs``).

The worst setup path launches from a free register at 3.853 ns and is captured by a register behind
the loader's gate at 3.191 ns, so the tree costs it 0.66 ns. Its clock path shows the one heavy
stage of the tree, a first-level inverter on 0.558 pF (0.544 ns of slew, 0.677 ns in the stage after
it)::

    0.279    1.176 ^ clock_trunk_clk_3/Y (sky130_fd_sc_hd__clkinv_16)
    0.238    1.414 v clock_tree_clk_top_0/Y (sky130_fd_sc_hd__clkinv_16)
    0.436    1.850 ^ clock_tree_clk_0/Y (sky130_fd_sc_hd__clkinv_16)          0.558 pF
    0.677    2.527 v clock_tree_clk_0_1/Y (sky130_fd_sc_hd__clkinv_16)
    0.305    2.832 ^ clock_tree_clk_0_1_3/Y (sky130_fd_sc_hd__clkinv_16)
    ...four delay buffers...
    0.236    3.853 ^ clock_leaf_clk_20/X (sky130_fd_sc_hd__clkbuf_8)
    0.671    4.524 v u_loader.third_select[0][0]$_DFF_P_/Q
                  15.492   data arrival time
                  15.798   data required time (capture clock 16.524, uncertainty 0.4, CRPR 0.112)

Against r12 (+0.506 ns setup, +0.085 ns hold), setup lost 0.20 ns to this skew between the free and
the gated trees of the loader, and hold gained 0.06 ns from the smaller spread. No exception was added.

Hand-off
--------

``make handoff`` on the same clone; its results are in r19, where it ran again on the release commit.
