r03: flat netlist through placement
===================================

With the flat netlist of r02 the flow ran through placement, and the placed netlist with scan flops,
eight stitched chains and lockup latches was proved equal to the RTL (exit 0). The proof holds with
registers free to merge and copy rather than paired one to one, and with scan_en held at 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r03
   * - Cells at synthesis
     - 38,216
     - 39,020
   * - Core (um)
     - 2877.76 x 2056.32
     - 2888.80 x 2064.48
   * - Setup WNS at placement
     - +0.30 ns
     - +0.12 ns
   * - Hold WNS at placement
     - +0.43 ns
     - +0.23 ns
   * - Equivalence
     - inconclusive
     - equivalent, 42 s for the whole step

The tightest unit is u_fft (+0.12 ns), then u_detector (+0.31 ns) and u_loader (+0.44 ns).

Checks on bad inputs
--------------------

Each check of the flow and of the floorplan script was run once on a damaged input and stopped:

.. list-table::
   :header-rows: 1

   * - Damage
     - Result
   * - A false path from a port that does not exist
     - ``constraints: 3 warnings of names that match nothing``
   * - No output delay on trace_data
     - ``timing: 48 unconstrained endpoints, such as trace_data[0]``
   * - u_bank1 moved onto u_bank3
     - ``macros u_bank3.u_macro and u_bank1.u_macro overlap``
   * - VPWR and VPB of one cell disconnected
     - ``supplies: 2 supply pins unconnected``
   * - u_bank1 turned to R0, in_data[5] moved to the east edge
     - floorplan check: macro orientation and pin sides fail, exit 1
   * - A chain that ended on a reset synchronizer's first stage (stitching before its fix)
     - floorplan check: scan chains fail

Not checked
-----------

The mutants check does not run yet: with no mutant on, the workload run fails on the RTL as Yosys reads
it, so signoff/pending lists it. Routing, the clock tree and every sign-off check after placement are
outside this flow so far.
