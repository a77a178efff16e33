r37: release 1.4.1
==================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` ran in one go on a clean clone of
commit bcf0a28, with an empty build folder (18:28 to 19:23 for the sign-off, then the hand-off).
``make signoff`` built the layout of release 1.3, applied the admission ECO of release 1.4.1 to it and
ran the sign-off of ``spe`` (the start) and ``spe_eco`` (the ECO) side by side on six threads each, with
the project's own checks on the ECO's layout on three, then the clock script and the clock stage
report. The ECO's figures were recorded by r36 on the same layout (its DEF and this run's are byte for
byte equal, md5 ca0c1a9d), committed in bcf0a28, and this run's ``record`` check compared them.

The start, ``signoff run signoff/spe.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 102 s
    PASS  bench        16 of 16 items passed, 120 s
    PASS  crossings    3 of 3 items passed, 248 s
    PASS  antenna      1 of 1 items passed, 284 s
    PASS  placement    4 of 4 items passed, 420 s
    PASS  coverage     3 of 3 items passed, 434 s
    PASS  parasitics   3 of 3 items passed, 515 s
    PASS  electrical   19 of 19 items passed, 525 s
    PASS  corners      12 of 12 items passed, 534 s
    PASS  slack        36 of 36 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 690 s
    PASS  constrained  19 of 19 items passed, 690 s
    PASS  clocks       16 of 16 items passed, 691 s
    PASS  sdc          21 of 21 items passed, 691 s
    PASS  rtl          7 of 7 items passed, 812 s
    PASS  grid         7 of 7 items passed, 921 s
    PASS  power        4 of 4 items passed, 966 s
    PASS  macros       11 of 11 items passed, 1250 s
    PASS  lvs          11 of 11 items passed, 1292 s
    PASS  routing      6 of 6 items passed, 1315 s
    PASS  ir           2 of 2 items passed, 1393 s
    PASS  gatesim      24 of 24 items passed, 1641 s
    PASS  mutants      2 of 2 items passed, 1750 s
    PASS  drc          3 of 3 items passed, 2116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO, ``signoff run signoff/spe_eco.toml --release``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  placement    4 of 4 items passed, 213 s
    PASS  bench        16 of 16 items passed, 225 s
    PASS  antenna      1 of 1 items passed, 276 s
    PASS  grid         7 of 7 items passed, 354 s
    PASS  crossings    3 of 3 items passed, 446 s
    PASS  frozen       7 of 7 items passed, 448 s
    PASS  parasitics   3 of 3 items passed, 632 s
    PASS  electrical   19 of 19 items passed, 634 s
    PASS  slack        36 of 36 items passed, 640 s
    PASS  corners      12 of 12 items passed, 641 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  macros       11 of 11 items passed, 831 s
    PASS  coverage     3 of 3 items passed, 892 s
    PASS  exceptions   3 of 3 items passed, 1041 s
    PASS  constrained  19 of 19 items passed, 1042 s
    PASS  clocks       16 of 16 items passed, 1042 s
    PASS  sdc          21 of 21 items passed, 1042 s
    PASS  rtl          7 of 7 items passed, 1277 s
    PASS  routing      6 of 6 items passed, 1343 s
    PASS  lvs          11 of 11 items passed, 1854 s
    PASS  ir           2 of 2 items passed, 1936 s
    PASS  gatesim      24 of 24 items passed, 2196 s
    PASS  mutants      2 of 2 items passed, 2204 s
    PASS  drc          3 of 3 items passed, 2634 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        20 of 20 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS spe_eco: 31 passed; not applicable: rebuilt, levels, faults

Nothing is pending: ``signoff/pending`` is empty. Every goal of ``spe_eco`` is met, among them the
ECO's own: no R0 frame dropped in the steady, FIFO and burst runs, frame time and latency exactly those
of release 1.3, 1,618 cells added (plan at most 1,900), 301 removed (at most 320), none moved or
resized, hold +0.131 ns at ff, insertion 3.18 ns and skew 0.36 ns at ss, clock-pin slew 125.6 ps at
tt (``u_detector.window_burst[5]``), setup +0.401 ns at ss and 125.85 mW at tt.

The ECO
-------

``[frozen]`` starts from ``build/flow/7_eco.def`` of release 1.3 and keeps ports, pins, pin order,
outline, placement and the clock tree; its ``except`` list names the 288 swept cells and the 13 removed
registers (placement) and the 197 new flops, 7 new gates and 18 new leaf buffers (clock tree), each with
its reason, as ``scripts/eco_patch.py frozen`` writes it from the stage's log. The sign-off reads:

.. list-table::
   :header-rows: 1

   * - Cells added
     - Cells removed
     - Cells resized
     - Cells moved
     - Nets routed again
   * - 1,618
     - 301
     - 0
     - 0
     - 4,088

The patch (``build/eco/flow/diff/changed.txt``): 7,920 registers in both netlists, 197 new and 13
removed (``candidate_load``, which the fix leaves unread), 79 registers whose data cone changed, 1,091
cone cells copied, 5 tie cells, 6 new clock gates (7 in the layout: one split in two by its registers'
spread). The stage counts 1,620 cells added, two more than the sign-off. The new cells lie round the
scheduler and the detector's new registers, x 169 to 2,399 um and y 1,006 to 1,651 um (the red marks of
``doc/layout.png``). The new flops joined the chains after the nearest flop of their clock, so the
chains hold 1,013 to 1,017 flops and keep their crossings and lockup latches.

Backpressure
------------

From the testbench runs of the sign-off, R0 at 512 points, R1 and R2 at 64, 50% overlap, ``trace_ready``
low one cycle in four, every figure equals that of r35:

.. list-table::
   :header-rows: 1

   * - Run
     - R0 dropped
     - R1 dropped
     - R2 dropped
     - Stalls in offered cycles
   * - steady, one bin per point
     - 0 of 16
     - 9 of 31
     - 0 of 6
     - 3,324 in 13,308
   * - steady, two bins per point
     - 0 of 16
     - 0 of 31
     - 0 of 6
     - 1,751 in 7,031
   * - steady, four bins per point
     - 0 of 16
     - 0 of 31
     - 0 of 6
     - 864 in 3,504
   * - FIFO sink, one, two and four bins per point
     - 0, 0, 0 of 16
     - 1, 0, 0 of 31
     - 0 of 6 each
     -
   * - bursts of 64 in 256 at phases 0, 32, 160 and 192
     - 0 of 16 each
     - 8, 9, 16 and 16 of 31
     - 0 of 6 each
     -
   * - heavy, three in four, one bin per point
     - 2 of 11, flagged
     - 6 of 21
     - 0 of 3
     - 17,275 in 23,035
   * - step to one in four after R0 frame 3
     - 1 of 16 (frame 4)
     - 1 of 31
     - 0 of 6
     - 2,669 in 12,653

The new segments: ``first_r2: R0 frame 7 sends its first word 0 cycles later than R0 frame 6`` (must
be within 8) and ``finish_r2: ... 130 cycles later`` (must be 116 to 146). Mutant 21 of the draw
(``burst_sixteenths[1]`` stuck at 1 in the candidate's allowance) is caught by the backpressure run.

Worst paths
-----------

``make paths`` on the parasitics of the recording run r36 of the same layout, with ``PATHS_CHANGED``
naming the 276 changed and new registers. The worst setup ends at ss are the release's own admission
stages, as in r35::

    u_scheduler.queued_estimate[0][0][4]$_DFF_P_/D             0.401
    u_scheduler.queued_estimate[1][1][2]$_DFF_P_/D             0.413
    u_scheduler.queued_estimate[0][0][10]$_DFF_P_/D            0.465
    u_scheduler.remaining[0][0]$_DFFE_PP_/D                    0.471

    changed and new registers:
    u_scheduler.held_estimate[2][4]$_DFF_P_/D                  0.514
    u_scheduler.held_estimate[2][8]$_DFF_P_/D                  0.537
    u_scheduler.allowed_load[0][12]$_DFF_P_/D                  0.556

The worst path launches from ``u_scheduler.behind[1][0]`` through the full adders into
``queued_estimate``, as in releases 1.3 and 1.4. The new ``allowed_load`` (the candidate's load and the
allowance, summed after the earliest-deadline pick) has +0.556 ns. The worst hold ends at ff are those
of release 1.3 (+0.131 ns at ``u_buffer2.datapath_enable``); among the changed registers the worst is
+0.203 ns (``candidate_estimate[1]``). The worst gate enables have +2.69 ns at ss and +0.41 ns at ff, of
828 gates.

Own checks
----------

The IHP netlist of the patched RTL was proved equal to the patched RTL, the synthesized patched RTL
to the patched RTL, and the ECO's final netlist to that synthesis (register by register, ``scan_en``
and ``test_mode`` at 0); the equivalence tool's lines are in ``tools/logs/equiv_chain.txt``. The lines
of the other checks::

    chain 0: 1015 flops, 0 crossings, 0 lockup latches
    chain 1: 1014 flops, 1 crossings, 1 lockup latches
    chain 2: 1014 flops, 1 crossings, 1 lockup latches
    chain 3: 1017 flops, 0 crossings, 0 lockup latches
    chain 4: 1017 flops, 0 crossings, 0 lockup latches
    chain 5: 1013 flops, 0 crossings, 0 lockup latches
    chain 6: 1013 flops, 1 crossings, 1 lockup latches
    chain 7: 1014 flops, 0 crossings, 0 lockup latches
    scan_chains: 8117 scan flops, 8117 on chains
    SCAN PASS
    own-checks: scan-check passed in 14 s
    build/eco/flow/synth/spe.v: XCHECK unwritten WINDOW word 511 reads xxxxxxxx
    build/eco/flow/synth/spe.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
    build/eco/flow/synth/spe.v: XCHECK PASS
    build/eco/flow/8_admission.v: XCHECK unwritten WINDOW word 511 reads xxxxxxxx
    build/eco/flow/8_admission.v: XCHECK 64 trace words, 277 write and 4 read responses, 3386 clk cycles checked
    build/eco/flow/8_admission.v: XCHECK PASS
    own-checks: x-check passed in 5 s
    ihp-bench: 12 of 12 runs passed
    own-checks: ihp-check passed in 149 s
    own-checks: kit-check passed in 2 s
    utilization: core 5995772 um2, macros 2282429 um2 (10), cells 546804 um2 (51641), taps and fill 3055907 um2
    utilization: 47.19% of the core, target 45% at RTL freeze, bound 48%; cells fill 15.2% of the rows
    utilization: PASS
    own-checks: utilization-check passed in 16 s
    mutant proof: 11 scheduler                                                         PROVED        25 s 
    mutant proof: 11 scheduler, estimate compared in every cycle                       REFUTED        1 s 
    mutant proof: 12 structure                                                         HOLDS          3 s 
    mutant proof: 12 structure, buffer R given part R+1                                BROKEN         3 s 
    mutant proof: 12 structure, held inputs from no register                           BROKEN         3 s 
    mutant proof: 12 sample words held while valid                                     PROVED         0 s 
    mutant proof: 12 sample words held while valid, a load before the valid            REFUTED        0 s 
    mutant proof: 12 overlap buffer 0                                                  PROVED         0 s 
    mutant proof: 12 overlap buffer 0, words equal but for bit 31                      REFUTED        0 s 
    mutant proof: 12 overlap buffer 1                                                  PROVED         0 s 
    mutant proof: 12 overlap buffer 2                                                  PROVED         1 s 
    mutant proof: 12 decimator                                                         PROVED       231 s 
    mutant proof: 12 decimator, sample words compared before every edge                REFUTED       39 s 
    mutant proof: 11 engine                                                            PROVED       532 s 
    mutant proof: 11 engine, products not assumed equal                                REFUTED        3 s 
    mutant proof: PASS
    own-checks: mutant-proof passed in 947 s
    trace compare: workload: 17792 words in 114073 cycles, every word and cycle equal
    trace compare: latency: 18240 words in 105257 cycles, every word and cycle equal
    trace compare: onebin: 46208 words in 169161 cycles, every word and cycle equal
    trace compare: sizes_a: 18880 words in 87591 cycles, every word and cycle equal
    trace compare: sizes_b: 28448 words in 99343 cycles, every word and cycle equal
    trace compare: two_due: trace_ready low in 348 and 348 cycles, not judged (equal streams)
    trace compare: reset_core: trace_ready low in 2604 and 2604 cycles, not judged (equal streams)
    trace compare: reset_cfg: 3072 words in 44985 cycles, every word and cycle equal
    trace compare: backpressure: trace_ready low in 44432 and 44432 cycles, not judged (equal streams)
    trace compare: tables: 2432 words in 43937 cycles, every word and cycle equal
    trace compare: config_change: 11392 words in 58771 cycles, every word and cycle equal
    trace compare: overrun: 5632 words in 27151 cycles, every word and cycle equal
    trace compare: 9 runs without backpressure compared, 0 failed
    own-checks: eco-trace-compare passed in 352 s
    own-checks: eco-equiv passed in 39 s
    own-checks: 1524 s in all

Clock tree
----------

The clock script passed at ss, tt and ff over every sink of the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` insertion, min to max (ns)
     - ``clk`` skew (ns)
     - ``cfg_clk`` insertion, min to max (ns)
     - ``cfg_clk`` skew (ns)
   * - ss
     - 2.839 to 3.198
     - 0.359
     - 2.950 to 3.155
     - 0.205
   * - tt
     - 1.641 to 1.851
     - 0.210
     - 1.695 to 1.815
     - 0.120
   * - ff
     - 1.148 to 1.297
     - 0.149
     - 1.185 to 1.266
     - 0.081

Release 1.4 (r35) read 2.842 to 3.176 ns and 0.335 ns for ``clk`` at ss. The sign-off's worst clock pin at tt is
125.6 ps (124.8 ps in r35).

The clock stage report (``make clock-loads``) reads the three stages that the tree builder's last
check of release 1.3 listed as in r35, but for the free quarter stage, which carries 0.0900 pF of its
0.090 pF bound on the ECO's layout (0.172 ns; 0.0902 pF on the layout of release 1.3). Against the
clock path limit of the constraints:

On the layout of release 1.3::

    clock nets: 1414 read, 7 over their clock path limit, worst 0.249 ns on clock_tree_clk_gate_0_quarter_2_out

On the ECO's layout::

    clock nets: 1439 read, 8 over their clock path limit, worst 0.250 ns on clock_tree_clk_gate_0_quarter_2_out
      clock_tree_clk_gate_0_quarter_2_out                          0.250 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_4_out                      0.244 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_2_copy_2_out               0.243 ns, limit 0.230 ns
      clock_tree_clk_gate_4_feed_1_copy_3_out                      0.243 ns, limit 0.230 ns
      clock_tree_clk_gate_7_feed_1_out                             0.242 ns, limit 0.230 ns
      clock_tree_clk_gate_7_feed_1_copy_1_out                      0.237 ns, limit 0.230 ns
      clock_tree_clk_gate_6_feed_2_out                             0.232 ns, limit 0.230 ns
      clock_tree_clk_gate_6_feed_1_copy_2_out                      0.230 ns, limit 0.230 ns

All eight are nets of the tree of release 1.3, none a stage that the ECO loads. They stay open (README).

Power
-----

Workload power at tt 125.85 mW (goal 127.0; r35 125.97 mW). By class (``scripts/power_classes.py
build/signoff/eco``)::

    class              cells      mW
    tree cells           931   13.13
    clock gates          828    1.09
    delay buffers         25    0.10
    registers           8120   13.31
    combinational      41621   14.13
    SRAMs                 10   84.10
    total                     125.85

Static IR drop 0.337% on VDD and 0.334% on VSS, at ``u_bank1``.

Hand-off
--------

``make handoff`` (19:23 to 19:28) wrote the views of release 1.4.1 into ``build/handoff`` and checked
them: both sky130 SDCs and the IHP SDC read back with 2 clocks each; the timing views against the
routed block, largest difference over all bits 0.006 ns at ss, 0.001 ns at tt and ff (tolerance
0.020 ns); the abstract (76 VDD and 77 VSS straps, 211 signal pins, obstructions on li1 to met4)::

    handoff-check: handoff-sdc-check passed
    handoff-check: handoff-model-check passed
    abstract check: build/handoff/spe.lef passed
    handoff-check: handoff-lef-check passed

Not run or not checked
----------------------

* Metal density: the block is delivered unfilled, and the DRC does not judge density.
* Timing with the chip's fill in.
* The sign-off's own proof of mutants 11 and 12 (undecided as before); the own proof decides both on
  the patched RTL.
* The fifth cycle that a grant voids under backpressure has no test (r36).
* That the patched RTL equals release 1.3 while ``trace_ready`` is high rests on the trace comparison
  above, not on a proof.
