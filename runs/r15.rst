r15: clock tree structures weighed
==================================

The r12 tree took 1.9 ns to its four quadrant taps (three ``clkbuf_16`` trunk stages of 0.47 to 0.74
ns and one H-tree stage of 0.55 ns), and the tree builder then put five to seven levels under each tap
or clock gate (1.8 to 2.1 ns). Reading the ss path to the latest register of r12::

    0.384    0.384 ^ clk (in)
    0.543    0.927 ^ clock_trunk_clk_0/X (sky130_fd_sc_hd__clkbuf_16)
    0.481    1.409 ^ clock_trunk_clk_1/X (sky130_fd_sc_hd__clkbuf_16)
    0.736    2.145 ^ clock_trunk_clk_2/X (sky130_fd_sc_hd__clkbuf_16)      four branches on it
    0.573    2.718 ^ clock_htree_east_north_0/X (sky130_fd_sc_hd__clkbuf_16)
    0.273    2.991 ^ clkbuf_0_clock_htree_east_north_0_out/X                fanout 2
    0.278    3.270 ^ clkbuf_1_0_0_clock_htree_east_north_0_out/X            fanout 1
    ...
    0.416    4.512 ^ clkbuf_leaf_63_clock_htree_east_north_0_out/X

The builder's levels cost 0.27 to 0.46 ns each, and a ``clkinv_16`` drives the same wire in 0.22 to
0.35 ns because it has one stage where the buffer has two. Trees tried on the placement of r12, each
judged by the clock script on placed wires at ss (these estimates run 0.2 to 0.5 ns above the routed
figures):

.. list-table::
   :header-rows: 1

   * - Structure
     - ``clk`` min to max (ns)
     - Skew (ns)
     - Verdict
   * - Tree builder alone from the port, gate copies allowed
     - 4.62 to 4.95
     - 0.34
     - too late: 698 buffers, 131 mm of clock wire
   * - Inverter trunk to the centre, tree builder below one root
     - 3.81 to 6.85
     - 3.04
     - the builder left the gated nets unbalanced
   * - Own tree: inverter trunk, three quarter-split levels, leaf buffers, a gate copy for each group
       of 16 registers
     - 2.77 to 3.49
     - 0.72
     - fast; the copies stop the equivalence check
   * - Own tree with the gates kept one per unit, at the root, with their own subtrees
     - see r16
     -
     - chosen

The gate copies were made at placement, ahead of the scan stitch, so that the equivalence check of the
placed netlist would read them. The check listed every copy as a register without partner and ended
with no answer after its 20 minutes, in mode replace, in mode settled, with copies of clock gates
allowed and with clock gates read as enables. The same netlist without copies passed in 14 s. The
gates therefore stay one per unit as synthesized; the clock tree stage only sizes them up to
``sdlclkp_4`` and places them at the root.

A second H-tree level with 16 taps and the tree builder below them was not built: the builder's own
trees were 1.1 ns deep even for 32 registers, so 16 taps would have left about 2.3 ns to the taps and
1.1 to 1.9 ns below them.
