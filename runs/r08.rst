r08: padding of the early gated trees
=====================================

In r06 the three overlap buffers' gated trees reached their 32 registers 0.6 to 0.8 ns before the
tap trees' registers. The clock tree stage now measures, for each clock gate, the mean late arrival
at its registers against that of the tap trees, and puts clkbuf_2 buffers in front of the gate's
clock pin until the two agree within half a buffer. Leaf clusters were raised to 24 registers to save
a level.

::

    tree: u_loader.u_clock_gate.u_cell, 452 registers, 0 pad buffers, 0.342 ns from the taps' mean
    tree: u_fft.u_clock_gate.u_cell, 480 registers, 0 pad buffers, 0.417 ns from the taps' mean
    tree: u_fft.u_butterfly.u_clock_gate.u_cell, 1251 registers, 0 pad buffers, 0.485 ns from the taps' mean
    tree: u_detector.u_clock_gate.u_cell, 1762 registers, 0 pad buffers, 0.453 ns from the taps' mean
    tree: u_decimator.u_clock_gate.u_cell, 1580 registers, 0 pad buffers, 0.096 ns from the taps' mean
    tree: u_buffer2.u_clock_gate.u_cell, 32 registers, 4 pad buffers, -0.066 ns from the taps' mean

With larger clusters the tap trees became faster than the large gated trees, which the padding does
not correct, since it only delays.

.. list-table::
   :header-rows: 1

   * - Figure at ss (script, extracted)
     - r06
     - r08
   * - clk insertion, port registers and SRAMs (ns)
     - 4.756
     - 4.902
   * - clk skew, port registers and SRAMs (ns)
     - 1.178
     - 0.926
   * - cfg_clk insertion (ns)
     - 4.105
     - 4.410

The sign-off passed slack, and failed one net in the limits::

    fail slew/func/ss_100C_1v60: 13 pins over; worst clock_pad14583/A 0.9092 ns (at most 0.75)

The last trunk buffer drove the four tap buffers and all eight gates, now through their pad chains,
over about 3 mm of wire. In r09 a twin of that buffer drives the gates alone.
