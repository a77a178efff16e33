r09: a twin trunk buffer for the clock gates
============================================

The clock gates now hang on a second buffer beside the last trunk stage, fed from the same net, so
that each of the two drives half of the wire at the end of the trunk. The slew at the gates' pad
buffers passed, and with it every limit::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/clk: 0.67803 ns (at most 0.5), u_fft.bank_a_en[2]$_DFF_P_/CLK at 4.19, mean 4.868; 2 of 111 port registers over
    figures: period_ns=13.333 setup_slack_ns=0.49814 hold_slack_ns=0.0873

The insertion and skew script gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ns)
     - clk skew (ns)
     - cfg_clk insertion (ns)
     - cfg_clk skew (ns)
   * - ss_100C_1v60
     - 4.726
     - 0.886
     - 4.408
     - 0.150
   * - tt_025C_1v80
     - 2.749
     - 0.521
     - 2.537
     - 0.085
   * - ff_n40C_1v95
     - 1.910
     - 0.362
     - 1.748
     - 0.069

Diagnosis
---------

The large gated trees (detector, butterfly, fft, loader) reach their registers 0.3 to 0.5 ns after
the tap trees, and they hold most of the registers, so the mean of clk lies near them. The fft's
SRAM address and enable registers sit on the south-east tap tree and come about 0.7 ns before that
mean. The tree's insertion at ss is the trunk (three stages and the port, 1.5 ns), the tap buffer
(0.4 ns) and four to five levels below the tap or gate (2.4 to 2.8 ns); the 4.0 ns aim would need
about two levels fewer.

Fix for r10: an ECO stage on the routed database puts clock buffers in front of the port registers
that come more than 0.4 ns before their clock's mean.
