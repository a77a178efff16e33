r02: equivalence of kept and flat synthesis
===========================================

After r01 the equivalence check of the placed netlist with the RTL gave no answer. With a reset of both
resets held for 24 cycles and test_mode held at 0 it still gave none after 16 minutes (exit 2, its
search budget used up at 952 s).

We then compared netlists straight from synthesis against the reference of one frozen copy of the RTL.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Verdict
     - Time
   * - Units kept as modules, written flat
     - inconclusive (registers without partner, such as bits of u_scheduler.run_phase)
     - 2 min
   * - Flat synthesis
     - equivalent
     - 25 s

Decision
--------

The netlist for layout is synthesized flat. The cell counts by unit come from a second run of the same
synthesis with the units kept apart, which is only counted (Cell counts at synthesis gives both totals).
Register names keep their unit prefix in the flat netlist, so the placement report still sorts endpoints
by unit. The job keeps scan_en at 0 and names no reset, as the flat netlist needs neither.
