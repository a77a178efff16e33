r10: ECO on the routed design and the first whole sign-off
==========================================================

The ECO stage reads the final database of r09, extracts it, and finds the port and SRAM registers
whose late clock arrival at ss lies more than 0.4 ns before their clock's mean. Each gets clkbuf_2
buffers in front of its clock pin, one for every 0.25 ns that it lies more than 0.2 ns early. All
other cells are locked while the new ones are legalized, and only the touched nets are routed again::

    eco: u_fft.bank_a_en[2]$_DFF_P_/CLK 0.745 ns before the mean of clk, 2 buffers
    ...
    eco: 15 clock pins delayed
    eco: 0 router markers, 0 antenna violations

The router's own timing stayed at +0.42 ns setup and +0.08 ns hold.

Sign-off
--------

The whole run took 40 minutes and at most about 20 GB::

    FAIL  crossings    3 of 4 items passed, 118 s
            fail other/rst_n: rst_n, cfg_rst_n: matches no crossing that an earlier entry has not taken
    OPEN  mutants      1 of 2 items passed, 987 s
            fail all: 66.667 % (at least 85), 20 of 30 caught (3 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for spe: run once with --record, and commit it
    SIGNOFF FAIL spe (not signed off): 27 passed; failed: crossings, record; open: mutants

Every layout check passed: placement, macros, grid, routing (0 markers, 0 opens, 0 shorts), antenna,
power, IR drop, DRC (236 KLayout rules, 0 markers) and LVS.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
     - Mean clk arrival (ns)
   * - func
     - ss_100C_1v60
     - +0.498
     - +0.441
     - 4.869
   * - func
     - tt_025C_1v80
     - +3.378
     - +0.179
     - 2.687
   * - func
     - ff_n40C_1v95
     - +4.559
     - +0.087
     - 1.780
   * - shift
     - ss_100C_1v60
     - +14.146
     - +0.441
     - 4.869
   * - shift
     - tt_025C_1v80
     - +16.745
     - +0.179
     - 2.687
   * - shift
     - ff_n40C_1v95
     - +17.926
     - +0.087
     - 1.780

No endpoint fails, so TNS is 0 everywhere. The clk port skew fell from 0.678 ns in r09 to 0.350 ns
(limit 0.5).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cell area, placed cells
     - 555,909 um2, 53,768 cells
   * - Utilization (cells, taps and macros)
     - 48.4%
   * - Wire length, vias
     - 3,009,566 um, 462,381
   * - Power at tt, workload
     - 127 mW (84 mW of it the SRAM estimate)
   * - Static IR drop
     - 0.362% VDD, 0.351% VSS (limit 3%)
   * - Clock slew at tt
     - 102 ps (limit 150)

Failures
--------

* The shift mode's reset entry under [[crossing]] matched nothing, because shift mode holds both
  resets by case analysis and so has no crossing. The entry was removed, and the crossings check then
  passed alone (3 of 3).
* runs/signoff.csv did not exist yet. The next whole run records it.
* Mutants stay open as listed in signoff/pending.

The insertion and skew script, on the same layout, still misses its aims at ss:

.. list-table::
   :header-rows: 1

   * - Corner
     - clk insertion (ns)
     - clk skew (ns)
     - cfg_clk insertion (ns)
     - cfg_clk skew (ns)
   * - ss_100C_1v60
     - 4.726
     - 0.886
     - 4.408
     - 0.150
   * - tt_025C_1v80
     - 2.749
     - 0.521
     - 2.537
     - 0.085
   * - ff_n40C_1v95
     - 1.910
     - 0.362
     - 1.748
     - 0.069

The earliest pins are the clock pins of u_bank2 and u_twiddle1 on the south-east tap (3.84 ns), the
latest are registers of the large gated trees. The ECO delays only registers, so the script's skew,
which counts the SRAM pins with the registers, did not move.

The cell area in runs.csv up to r09 is the router's design area less the macros, taps and fill
included; from r10 on it is the sign-off's figure for placed cells.
