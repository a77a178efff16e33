Integration notes
=================

``spe`` is delivered as one flat hardened block for sky130hd, with an IHP
SG13G2 reference netlist of the same RTL. These notes are for the chip
integrator. Ports, registers and their behaviour are in the Spectrum engine
interface, and the function and plan in the Spectrum engine specification.

Placement in the chip
---------------------

The block is 2916.86 by 2091.68 um (6,101,200 um2), with its origin at the
lower-left corner of the die and the core 10.12 um in from the west and east
edges and 10.88 um from the south and north edges.

* The block's met5 straps continue the chip's grid: one VSS and one VDD strap
  (1.6 um wide) every 27.2 um, VSS centred 13.6 um above a multiple of 27.2 um
  and VDD on the multiples, counted from the block origin. The block origin
  must therefore sit on a multiple of 27.2 um in the chip's coordinates, and
  the chip grid must feed every met5 strap at both of its ends.
* The block uses met1 to met4 for signals and its own met4 straps; nothing of
  the chip may cross it below met5. The chip may route on met5 between the
  block's straps, which the abstract leaves open.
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
       two clocks as synchronous. At the pins the ``cfg_clk`` edge may come
       at most 0.79 ns later or 0.82 ns earlier than the ``clk`` edge at ss,
       0.39 and 0.40 ns at tt, and 0.23 and 0.22 ns at ff
   * - both in scan shift
     - 40 ns
     - tester through the clock block
     - edges aligned

The offsets of ``cfg_clk`` are the worst slack of the register paths between
the two clocks, with the constraints' uncertainty and without the 5% OCV
derate, on the sign-off's parasitics of release 1.5.2 (``make clock-offsets``,
run r43). The hand-off timing views carry only the boundary arcs, so the chip
cannot time these paths itself.

The tree inside the block reaches every sink within 4.0 ns with 0.7 ns of
skew at ss. The neighbours' interface flops must be clocked at the block's
mean clock arrival, to which the port budgets below are referred. The figures
are from the clock script on the release layout (run r43), the mean of the
early and late arrival at each sink, from the clock's edge at the port and
with the port driver of the constraints (a ``clkbuf_4``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` mean, range (ns)
     - ``clk`` port registers and SRAMs, mean (ns)
     - ``cfg_clk`` mean, range (ns)
   * - ss 100 C 1.60 V
     - 3.184, 2.921 to 3.358
     - 3.167
     - 3.221, 3.098 to 3.333
   * - tt 25 C 1.80 V
     - 1.838, 1.686 to 1.953
     - 1.828
     - 1.836, 1.774 to 1.912
   * - ff -40 C 1.95 V
     - 1.288, 1.182 to 1.373
     - 1.279
     - 1.276, 1.238 to 1.328

Both clocks' leaf groups are balanced to within 0.30 ns of the latest group of
either clock at ss, because the paths between the two clocks are single-cycle
(specification, section Clock tree). The port budgets and the hand-off SDCs
count from the sign-off's mean arrival at the port registers, which takes the
late arrival with the 5% derate: 3.320 ns for ``clk`` and 3.343 ns for
``cfg_clk`` at ss, 1.866 and 1.861 ns at tt, 1.271 and 1.257 ns at ff (run
r43). The port registers lie within 0.16 ns of that mean at ss.

Registers that share an enable sit behind clock gates that synthesis made
(``sdlclkp``, 829 in the layout, 8 of them added by the ECO of release 1.5.2),
each a leaf driver of the tree, and every
unit's datapath behind its unit's gate. All are open while ``scan_en`` is
high. The clock-cell map below lists the gates.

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
any source. Each is synchronized inside on both edges. Each reset must be held
low for at least two periods of its own clock to be seen. The core closes within
three ``clk`` cycles after ``rst_n`` falls and enters reset eight cycles later.
The AXI port reopens one ``cfg_clk`` cycle after the core leaves reset, so the
AXI master sees only a delayed handshake.

Test
----

Every register is on one of eight scan chains (``scan_in[k]`` to
``scan_out[k]``) of 991 or 992 flops, stitched by location. Each chain crosses
between the two clock trees at most once, with a lockup latch there, three in
all. In shift mode ``scan_en`` and ``test_mode`` are high, both resets are
held released, and both clocks run at 25 MHz with aligned edges.
``test_mode`` bypasses the two reset synchronizers, so that the resets are
controlled from their ports during capture.

Power
-----

The ten SRAMs are counted at 5 mW each. That figure, and all SRAM timing, are
estimates from the typical-only models of the sky130 SRAM macros, and the SRAM
arcs carry a 10% derate at every corner. The IR-drop limit of 3% per rail
holds for the block alone, fed at the ends of its met5 straps; the chip's own
drop to those points adds to it. Run r43 reads 0.339% on VDD and
0.335% on VSS, at ``u_bank1`` (an estimate, as the SRAM power is), and
126.58 mW for the workload at tt, of which the SRAMs take 84.1 mW, 50 mW of it
counted at 5 mW a macro. By class on the layout of release 1.4.1 (run r37),
the clock tree takes 13.1 mW, the clock
gates 1.1 mW, the delay buffers 0.1 mW, the registers 13.3 mW and the
combinational logic 14.1 mW (the ECO's new leaf buffers among it). Release 1.3
read 124.65 mW. The figure holds for the workload's activity: the gates of
synthesis are open in 1 to 15% of their clock's cycles there, and a workload
that keeps them open would draw up to about 3.7 mW more in the registers.

Metal fill
----------

The block is delivered without metal fill, and the chip fills it. Only the
kit's filler and tap cells are placed. We chose this because the density
rules of sky130 are judged over windows of the whole chip, and a window
across the block's edge cannot be judged from the block alone. The chip's fill
must keep the rules' spacing to the block's wires on met1 to met4, and must
leave the ten SRAM macros as they are, since they carry their own layout. The
block's timing is extracted without fill. Fill beside a wire adds to its
capacitance, so the chip must time the block with its fill in, against the
setup slack of +0.337 ns at ss and the hold slack of +0.060 ns at ff (run
r43). The upper clock nets run at double spacing on met3 and met4, which
keeps fill further from them than from other wires.

Hand-off views
--------------

``make handoff`` writes every view of release 1.5.2 into ``build/handoff`` from
the routed layout after the admission ECO, then reads each one back as the
chip will read it. The netlist, the abstract and the timing views come from the router's
final database. The parasitics are extracted from the routed DEF with the
kit's rule files, as sign-off extracts them, and the SDCs are written from
the project's constraints in a session that has read the hand-off netlist and
those parasitics.

.. list-table::
   :header-rows: 1

   * - File
     - What it is
     - How it is made
     - What it leaves out
   * - ``spe.gds``
     - layout, merged with the cell and SRAM layouts
     - copy of the GDS of the admission ECO's layout
     - metal fill; the pin shapes are on the pin datatype (16) only, so the
       chip's wires must reach the drawn wire behind each pin
   * - ``spe.v``
     - flat netlist of the routed block
     - the router's ``write_verilog``
     - fill and tap cells, which have no logic, and supply connections
   * - ``spe.lef``
     - abstract: signal pins, VDD and VSS straps on met5 as pins,
       obstructions
     - the router's abstract with every used layer closed, and met5 opened
       again
     - every detail below met5, which is closed over the whole block (met1 to
       met4, li1 and the wells)
   * - ``spe_max.spef``, ``spe_nom.spef``, ``spe_min.spef``
     - parasitics with max, nominal and min RC, for ss, tt and ff
     - OpenROAD's extraction with the kit's rule files, as sign-off
     - the supply nets
   * - ``spe_ss_100C_1v60.lib``, ``spe_tt_025C_1v80.lib``,
       ``spe_ff_n40C_1v95.lib``
     - timing views of the func mode at ss 100 C 1.60 V with max RC, tt
       25 C 1.80 V with nominal RC and ff -40 C 1.95 V with min RC
     - the router's timing model, one session for each corner with only that
       corner's cell Liberty and SPEF, and no port drivers
     - the shift mode, power, clock uncertainty
   * - ``spe_func.sdc``, ``spe_shift.sdc``
     - self-contained constraints of each mode for ``spe.v``
     - ``write_sdc`` after reading the project's constraints at the three
       sign-off corners
     - the chip's own clocking; the reasons for the exceptions are in the
       header
   * - ``ihp/spe.v``, ``ihp/spe_func.sdc``
     - IHP SG13G2 reference netlist and its func constraints
     - synthesis of the patched RTL (``make eco-synth-ihp``), then
       ``write_sdc`` at the slow corner with sg13g2 drivers
     - layout, parasitics, clock tree (its clocks are ideal), the shift mode

Port delays in the sky130 SDCs count from the clock pin named by
``-reference_pin``, the register nearest the block's mean clock arrival at
all three corners, and the header of each SDC gives the mean arrivals. The
SDCs need no file of the project or of the sign-off installation.

Each timing view holds the clock tree of the block, so its arcs start at the
clock port. Their setup and hold checks already contain the 5% derates and
their delay arcs do not, so the chip must time them with the same 5% cell
derates. The chip times the block at each corner with that corner's view. The
SRAM arcs inside every view come from the SRAMs' typical model, as at
sign-off.

Each view is written in a session that has loaded only its own corner, so
that no delay of another corner can reach it. A fast view written with the
slow corner loaded can carry the slow clock to output, which would hide hold
misses at the chip.

``make handoff-check`` runs three checks, and ``make handoff`` ends with it:

* every delivered SDC is read in a fresh OpenSTA session with its netlist
  and the kit's Liberty, and a name that matches nothing, an unknown command,
  an unclocked register or an endpoint that no constraint times fails it;
* each timing view is compared with the routed block at its own corner, one
  corner to a session on both sides, on the sample input, the trace output
  and the AXI4-Lite data. Every bit must agree within 20 ps, and a missing
  view, arc or bit fails the check;
* the abstract must place every signal pin on the edge and layer of the
  layout, close met1 to met4 over the block, and carry each met5 strap of the
  layout as a VDD or VSS pin on the 27.2 um grid.

In the release run r44 all three checks passed. The largest differences
between each view and the routed block, over all bits of the compared ports,
were:

.. list-table::
   :header-rows: 1

   * - View
     - Largest difference (ps)
   * - ``spe_ss_100C_1v60.lib``
     - 6
   * - ``spe_tt_025C_1v80.lib``
     - 2
   * - ``spe_ff_n40C_1v95.lib``
     - 1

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
     - ``sky130_fd_sc_hd__sdlclkp_1`` in the netlist, sized to
       ``sdlclkp_4`` by the clock tree stage; the decimator's split in three
       at the root
     - ``sg13g2_slgcp_1``
   * - gates of synthesis (no wrapper)
     - ``clockgate$_N``, 342 in the netlist of release 1.3, split by load
       into 810 leaf gates (``clockgate$_N_copy_M``), and the ECO's 6
       (``admission_gate_N``)
     - ``sky130_fd_sc_hd__sdlclkp_1``, ``_2`` or ``_4`` by load, test enable
       on ``scan_en``
     - ``sg13g2_slgcp_1``, 422 in the netlist of the patched RTL, test
       enable tied low (no scan)

Each RAM wrapper presents read data in the cycle after the address on both
kits. On sky130 the macro's read data arrives after the falling edge, so the
capture register behind each read port gets about half a cycle.
