checks_01: own checks on the placed and routed layout
=====================================================

We ran the five checks of ``make own-checks`` on the placed layout of the current RTL (``3_place.v`` and
``.def``), then on the routed one (``6_final.v`` and ``.def``), and damaged an input of each check once to
see it fail. Every command ran on four cores at most.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - What it does
   * - Scan shift
     - ``scan-check``
     - traces the eight chains in the netlist, compares them with the stitch summary, then shifts a
       random pattern through every chain for its length plus 256 bits with ``scan_en`` and
       ``test_mode`` high and both clocks at 40 ns
   * - Unknown control outputs
     - ``x-check``
     - starts the synthesized and the layout netlist from X, resets them, runs AXI transfers and one
       64-point frame, and reads ``trace_valid``, the AXI valid and ready outputs and the responses
       while valid at every falling edge of ``clk``
   * - IHP reference
     - ``ihp-check``
     - runs the twelve runs of the top-level bench on the IHP netlist with the kit's cell and SRAM
       models, and proves the netlist equal to the RTL on the IHP wrappers
   * - Kit wrappers
     - ``kit-check``
     - ``scripts/check_kit_wrappers.sh``
   * - Utilization
     - ``utilization-check``
     - cells and macros over the core, taps and fill left out, against a bound of 48%

Results
-------

All five checks passed on both layouts::

  chain 2: 991 flops, 50 lockup latches
  chain 2: pattern out after 991 edges, as its length, 258 bits compared
  build/flow/6_final.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
  ihp-bench: 12 of 12 runs passed
  utilization: 47.33% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.4% of the rows

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Routed
   * - Scan flops on chains
     - 7,933 in 8 chains of 991 to 992, 59 lockup latches
     - the same
   * - Cell area (um2)
     - 524,204
     - 555,360
   * - Utilization
     - 46.81%
     - 47.33%
   * - ``scan-check``
     - 4 s
     - 10 s
   * - ``x-check`` (both netlists)
     - 3 s
     - 3 s
   * - ``ihp-check``
     - 58 s, with a new IHP synthesis
     - 55 s
   * - ``utilization-check``
     - 5 s
     - 13 s
   * - ``own-checks`` in all
     - 71 s
     - 82 s

The IHP bench runs took 4 to 18 s each, ``onebin`` and ``workload`` the longest, and the equivalence
check about 20 s. The layouts were those of 01:10 (placement) and 01:11 (routing). A later routing of 01:17 passed
again, at 47.30% (553,782 um2 of cells), in 94 s.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Result
   * - ``scan-check``
     - ``SCE`` of ``u_fft.write_slot[6][8]`` (chain 3, position 500) tied low
     - ``SCAN FAIL chain 3: 148 of 257 bits wrong for a length of 992; the pattern matches no length``
   * - ``scan-check``
     - test enable of the FFT clock gate tied low
     - chains 3 to 7 fail, every bit wrong
   * - ``scan-check``
     - ``SCD`` of the same flop left open
     - ``FAIL chain 3 has 0 successors after u_fft.write_slot[7][12]$_DFF_P_``, 492 flops on no chain,
       and the stitch summary disagrees
   * - ``scan-check``
     - lengths of 993 and 990 given for chains of 992 and 991
     - ``scan_out known after 992 edges, before its length of 993`` and ``the pattern matches a length
       of 991``
   * - ``scan-check``
     - a scan flop cell that the library lacks; a log without the stitch summary; a netlist older than
       the RTL; the simulator missing
     - each fails, the last with exit 127
   * - ``x-check``
     - ``D`` of ``u_axi_regs.axi_bvalid`` left open
     - ``AXI valid unknown: bvalid x`` from clk cycle 16, stopped at the first write that got no response
   * - ``ihp-check``
     - the IHP netlist of 00:34, synthesized before the last loader, scheduler and FFT changes
     - the bench passed all twelve runs; the equivalence check gave no answer after 2 min (exit 2), so
       the check failed
   * - ``ihp-check``
     - one ``nand2`` turned into a ``nor2``
     - all twelve runs fail on trace words; the equivalence check again no answer (exit 2)
   * - ``ihp-check``
     - an ``xnor2`` turned into an ``xor2``, whose output pin has another name
     - the bench does not build; the checker refuses the netlist (exit 3)
   * - ``kit-check``
     - ``b_rdata`` renamed in the IHP 256x32 wrapper; a clock gate cell named in ``spe_fft.sv`` (in a copy
       of the tree)
     - ``port lists differ between the kits``; ``rtl/spe_fft.sv names a kit cell or macro``
   * - ``utilization-check``
     - rows above 1960 um removed, which cuts the core to 5.65 mm2
     - ``utilization: FAIL, 49.68% is above the bound of 48%``
   * - ``utilization-check``
     - a DEF that is not DEF; no DEF
     - DEF parser error with exit 1; ``utilization-check: no build/checks/bad/none.def``

Notes
-----

* The netlist simulations have no delays. The scan shift shows the connections, the scan enables and
  the clock gates' test enable, but not hold or the lockup latches' timing, and capture is not run.
* The chain lengths that the shift checks come from a trace of the same netlist. The stitch summary
  is the independent figure, and it gives only the total, the shortest and longest chain and the
  lockup count, so a swap between chains that keeps these four would pass.
* Chain 2 passes 50 times between the two clock trees. It shifts correctly, but each crossing is a
  hold path in shift mode.
* The unknown-output check covers the power-up reset only, not ``rst_n`` or ``cfg_rst_n`` alone in
  traffic. Trace words are also checked for X, because the tables are loaded first; AXI read data may
  be X by design.
* A stale IHP netlist passed every bench run, so the RTL changes after 00:34 were seen by the
  equivalence check alone, and a real fault ended without an answer rather than with a difference.
* The equivalence check runs without the control rule, so glitches on clocks and resets and the
  crossings are not judged.
* The routed layout is 0.67 points (about 40,000 um2 of cells) below the utilization bound.
