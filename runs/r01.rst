r01: first placement of the RTL
===============================

The first complete RTL went through synthesis, floorplan, scan swap, stitching and timing-driven
placement. Synthesis kept the units of the top as modules, so that every cell name carried its unit.

Outline
-------

The core was sized for 45% of cells and macros at synthesis, 1.4 wide to 1 high::

  outline: cells 379151 um2, macros 2282429 um2, core 2877.76 x 2056.32 um, die 2898.00 x 2078.08 um

The west column needs four 416.54 um macros, five gaps of at least 60 um and room for the tile snap
of each top edge, 1993.8 um in all, so a core lower than that would not hold it. This one leaves gaps of
72.5 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells at synthesis
     - 38,216 (7,279 registers)
   * - Setup WNS at placement
     - +0.30 ns (no failing endpoint)
   * - Hold WNS at placement
     - +0.43 ns
   * - Global placement overflow
     - 0.099
   * - Cells and macros over the core
     - 46.8%
   * - Scan
     - 7,279 flops on 8 chains of 909 and 910, lockup latches at each clock change

The floorplan check and the early sign-off of the constraints passed. The equivalence check ended
without an answer (exit 2): it found no relation between the registers of the two designs and asked for
the reset to be named.

Follow-up
---------

The RTL changed between the reference and the placed netlist in that run, and the netlist came from the
synthesis with kept units. Both were separated in r02.
