Integration notes
=================

``spe`` is delivered as one flat hardened block for sky130hd, with an IHP
SG13G2 reference netlist of the same RTL. These notes are for the chip
integrator. Ports, registers and their behaviour are in the Spectrum engine
interface, and the function and plan in the Spectrum engine specification.

Placement in the chip
---------------------

* The block's met5 straps continue the chip's grid: one VSS and one VDD strap
  (1.6 um wide) every 27.2 um, VSS centred 13.6 um above a multiple of 27.2 um
  and VDD on the multiples, counted from the block origin. The block origin
  must therefore sit on a multiple of 27.2 um in the chip's coordinates, and
  the chip grid must feed every met5 strap at both of its ends.
* The block uses met1 to met4 for signals and its own met4 straps; nothing of
  the chip may cross it below met5.
* The clocks and resets enter within 40 um of the south-west corner, which
  faces the chip's clock divider. The sample input is on the west edge
  (towards the down-converter), the trace output on the east, AXI4-Lite on the
  north and scan and test on the south.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Requirement
   * - ``clk``
     - 13.333 ns
     - chip clock block
     -
   * - ``cfg_clk``
     - 26.667 ns
     - chip clock block, ``clk`` divided by two
     - rising edges aligned with ``clk``; the block times paths between the
       two clocks as synchronous
   * - both in scan shift
     - 40 ns
     - tester through the clock block
     - edges aligned

The insertion delay inside the block is limited to 4.0 ns and the skew to
0.7 ns. The neighbours' interface flops must be clocked at the block's mean
clock arrival, to which the port budgets below are referred.

Port budgets
------------

The budgets are the share of the period that the block leaves to the outside,
counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Load and driver assumed
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 5.3 ns input (40%)
     - driven by a ``sky130_fd_sc_hd__buf_2``, 10 fF
   * - ``trace_valid``, ``trace_data``, ``trace_ready``
     - ``clk``
     - 6.7 ns output and input (50%)
     - 20 fF on outputs
   * - ``axi_*``
     - ``cfg_clk``
     - 12.0 ns input and output (45%)
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - both
     - 40% of the period in each mode
     - 10 fF

Resets
------

``rst_n`` and ``cfg_rst_n`` are asynchronous, active low, and may come from
any source. Each is synchronized inside on both edges. The core closes within
three ``clk`` cycles after ``rst_n`` falls and enters reset eight cycles later.
The AXI port reopens one ``cfg_clk`` cycle after the core leaves reset, so the
AXI master sees only a delayed handshake.

Test
----

Every register is on one of eight scan chains (``scan_in[k]`` to
``scan_out[k]``), stitched by location, with lockup latches where a chain
passes between the two clock trees. In shift mode ``scan_en`` and
``test_mode`` are high, both resets are held released, and both clocks run at
25 MHz with aligned edges. ``test_mode`` bypasses the two reset synchronizers,
so that the resets are controlled from their ports during capture.

Power
-----

The ten SRAMs are counted at 5 mW each. That figure, and all SRAM timing, are
estimates from the typical-only models of the sky130 SRAM macros, and the SRAM
arcs carry a 10% derate at every corner. The IR-drop limit of 3% per rail
holds for the block alone, fed at the ends of its met5 straps; the chip's own
drop to those points adds to it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - GDS (merged with the SRAM GDS), LEF, final netlist, SPEF at each corner,
       SDC of each mode, Liberty at ss
     - ``make handoff``
   * - IHP reference netlist with its SDC
     - ``make synth-ihp``

Macro and clock-cell map
------------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Instances
     - sky130
     - IHP SG13G2
   * - ``spe_sram_512x32``
     - ``u_overlap0..2``, ``u_window``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port A on port 0, port B on
       port 1)
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - ``spe_sram_256x32``
     - ``u_bank0..3``, ``u_twiddle0..1``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - ``spe_clock_gate``
     - one per unit
     - ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_slgcp_1``

Each RAM wrapper presents read data in the cycle after the address on both
kits. On sky130 the macro's read data arrives after the falling edge, so the
capture register behind each read port gets about half a cycle.
