r06: port buffers, SRAM antenna area, shorter trunk
===================================================

The SRAM LEF copies changed the floorplan's inputs, so the flow ran again from the floorplan. Cell
area and timing at placement matched r04.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Trunk and H-tree buffers (both clocks)
     - 17
     - 11
   * - Setup and hold after the tree, estimated (ns)
     - +0.61, +0.10
     - +0.49, +0.10
   * - Tile edges over adjusted capacity after repair
     - 769 (none full)
     - 887 (none full)
   * - Antenna violations on global routes, first pass
     - 259
     - 531
   * - Router markers, antenna violations at the end
     - 0, 0
     - 0, 0
   * - Setup and hold at sign-off (ns)
     - +0.789, +0.087
     - slack passed
   * - Electrical items failing
     - 3
     - 10 (one net)
   * - Clock items failing
     - 1
     - 0

The antenna violations doubled because the router now sees the SRAM inputs as gates, and all were
repaired. Port buffers and the scan enable tree passed. One net remained::

    fail slew/func/ss_100C_1v60: 15 pins over; worst u_decimator.input_data[21]$_DFF_P_/D 2.515 ns (at most 0.75), hold19766/X 2.509 ns
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst hold19766/X 136.6 fF (at most 81.49)

A hold buffer added after the slew repair drove a long wire to its register. The fix for r07 runs the
slew repair once more after the hold repair.

Clock insertion and skew
------------------------

The sign-off clock check passed. The insertion and skew script, at ss on extracted wires, did not::

    ss_100C_1v60 clk      judged             1067      3.578      4.414      4.756      1.178
    clocks: ss_100C_1v60 clk insertion 4.756 ns over 4.0 ns; ss_100C_1v60 clk skew 1.178 ns over 0.7 ns

Sorted by the net at the clock pin, the tap trees reached their registers at 4.2 to 4.5 ns, the
decimator's gated tree at 3.9 to 4.0 ns, the three overlap buffers' gated trees (32 registers each) at
3.6 to 3.8 ns, and the fft gate's tree at 4.7 to 4.8 ns. Each gated tree is built on its own, so the
small ones come early. At typical the script passed.
