r14: scan chains ordered by clock
=================================

The stitch cut the scan flops into eight stripes of equal count and ran each chain up and down its
stripe, whatever the clock of each flop. The 210 ``cfg_clk`` flops (208 in ``u_axi_regs``, two in
``u_cfg_reset_sync``) lie among the 7,723 ``clk`` flops, so the chains crossed between the two trees
59 times, 50 of them in chain 2, each with a lockup latch.

The stitch now groups the ``cfg_clk`` flops by place (300 um apart at most) and puts each group whole
at the tail of the chain whose stripe holds its middle flop. The ``clk`` stripes are cut again, each as
long as its chain less the tail, so the lengths stay at 991 and 992. The flops of a stripe are taken
in bands of 10 um that alternate in x, which more than halved the scan wire. A flop's clock is traced
through clock gates, buffers and inverters to its port, and the stitch stops on any other cell::

    scan: chain 2: 991 flops (clk 818, cfg_clk 173), crossings 1, lockup latches 1, wire 17.2 mm, ends 268 and 1620 um from its pins
    scan: chain 6: 992 flops (clk 957, cfg_clk 35), crossings 1, lockup latches 1, wire 17.7 mm, ends 904 and 2509 um from its pins
    scan: 7933 flops in 8 chains of 991 to 992, 3 lockup latches

.. list-table::
   :header-rows: 1

   * - Placement
     - Before
     - After
   * - Crossings (lockup latches), chains 0 to 7
     - 0, 1, 50, 2, 2, 2, 2, 0 (59)
     - 0, 1, 1, 0, 0, 0, 1, 0 (3)
   * - Chain lengths
     - 991 to 992
     - 991 to 992
   * - Scan wire, Manhattan estimate between cells
     - 340 mm
     - 154 mm
   * - Worst setup slack, placement (ns)
     - +0.13
     - +0.24
   * - Worst hold slack, ideal clocks (ns)
     - +0.32
     - +0.23

The scan shift simulation of the placed netlist passed on all eight chains, and the floorplan check
passed. Both checks now fail a chain that crosses more than once, a crossing without exactly one latch
and a latch between flops of one clock. Each was seen to fail on the earlier layout (chain 2 crossing
50 times), on a netlist with chain 2's latch taken out, and on a layout with an extra latch in chain 0.

Placement slack is sensitive to the chain order: band heights from 8 to 40 um gave worst setup slack
from -1.13 to +0.68 ns, and 8 to 12 um gave +0.22 to +0.25 ns, so a new band height needs its
placement slack read again. Chains 2 and 6 end 1.6 and 2.5 mm from their ``scan_out`` pins, because
their tails lie in the north band. Shift timing of the routed layout is judged by the sign-off's shift
mode.
