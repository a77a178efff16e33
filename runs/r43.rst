r43: release 1.5.2, clock nets within the clock path limit: layouts and the recording run
=========================================================================================

The sign-off's parasitics put 15 clock pins on 7 nets of the start layout over the constraints'
clock path limit of 0.23 ns at ss (worst ``clock_leaf_clk_gate_0_10/A`` at 0.2488 ns), and the
project's report of run r41 read 9 clock nets of the layout of release 1.5.1 over it (worst 0.250 ns).
The sign-off's electrical check holds clock pins only to the design limit of
0.75 ns, so it passed them; the project's own report listed the nets without failing.

Cause
-----

The ECO stage of the layout flow times the clock nets before the balance and gives a repeater to a
net over 0.215 ns at ss. It timed them on the router's extraction, which reads the long clock nets
lower than OpenROAD's extraction with the same rule file, and the sign-off's extraction is
OpenROAD's. On ``clock_tree_clk_gate_0_quarter_2_out`` of the start layout::

  router's extraction, max rules   0.181 pF of wire   0.224 ns at the worst load
  OpenROAD's extraction, max rules  0.205 pF of wire   0.249 ns (the sign-off reads 0.2488 ns)

So the stage found no net over its bound. Six of the seven nets are single-load feed nets of the
domains of ``u_decimator``, ``u_buffer0`` and ``u_buffer1``, about 600 um long and routed with many
jogs through a crowded channel at y = 1030 um; the seventh is a quarter stage of the loader's domain
whose farthest leaf lies 340 um away.

The check
---------

``make clock-loads`` now reads every pin of every clock net on the sign-off's parasitics and fails on
any pin over its clock path limit. On the start layout of release 1.5.1, with the parasitics of a
sign-off run on it, it fails as it should::

  clock nets: 1414 nets and 9585 pins read, 15 pins on 7 nets over their clock path limit, worst 0.2488 ns at clock_leaf_clk_gate_0_10/A
    clock_tree_clk_gate_0_quarter_2_out                          0.2488 ns, limit 0.230 ns, 8 pins over
    clock_tree_clk_gate_4_feed_1_copy_2_copy_2_out               0.2433 ns, limit 0.230 ns, 2 pins over
    clock_tree_clk_gate_4_feed_1_copy_3_out                      0.2425 ns, limit 0.230 ns, 1 pins over
    clock_tree_clk_gate_4_feed_1_copy_4_out                      0.2409 ns, limit 0.230 ns, 1 pins over
    clock_tree_clk_gate_7_feed_1_out                             0.2406 ns, limit 0.230 ns, 1 pins over
    clock_tree_clk_gate_7_feed_1_copy_1_out                      0.2355 ns, limit 0.230 ns, 1 pins over
    clock_tree_clk_gate_6_feed_2_out                             0.2311 ns, limit 0.230 ns, 1 pins over
  Error: clock_stage_loads.tcl, 204 loads: 15 clock pins over their clock path limit

Start layout
------------

The ECO stage now writes a DEF, has OpenROAD extract it with the kit's max rules and cut resistances,
and times every clock net above the leaves on that SPEF. A net with a load over the bound gets a
``clkbuf_16`` on the path to its farthest load, which takes that load and every load nearer to it
than to the driver.

.. list-table::
   :header-rows: 1

   * - Try
     - Repeaters
     - Balance
     - Result
   * - bound 0.215 ns, repeater half way
     - 11, then 5 and 1 more in two further rounds: a ``clkbuf_16`` half way along a 600 um feed net
       drove its half at 0.235 ns
     - latest group 3.762 ns at ss behind two repeaters, 153 delay buffers
     - rejected at the stage's log
   * - bound 0.220 ns, repeater at 0.7 of the path
     - 9 in one round (four feed nets of the decimator's domain, two each of ``u_buffer0``'s and
       ``u_buffer1``'s, the loader's quarter stage's far leaf), worst clock net after them 0.219 ns
     - latest group 3.514 ns at ss, 78 delay buffers ahead of 31 branches and 32 leaf groups (25
       ahead of 19 and 4 before)
     - quick sign-off: setup +0.502 ns, hold +0.132 ns, clock-pin slew 117.8 ps, skew 0.47 ns;
       clock-loads: 0 pins over, worst 0.2214 ns (``u_overlap1.u_macro/clk1``)

ECO layouts
-----------

Each layout of the ECO on the new start was judged by ``signoff run signoff/spe_eco.toml --only
slack,clocks`` (with electrical and frozen for the first ones).

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Quick sign-off
   * - r43a
     - the stage of release 1.5.1, walking up through the start layout's repeaters and delay buffers
       to a leaf's stage
     - setup +0.269 ns, clock-pin slew 133.5 ps (a new leaf of 15 flops, 0.053 pF estimated on
       its half perimeter, 0.124 pF routed), 126.51 mW, 4,440 cells added; clock-loads 0 pins
       over, worst 0.2242 ns
   * - r43b
     - quarter stages' loads read on OpenROAD's extraction of the start; new leaves estimated on the
       spanning tree of their flops at 1.5 times the flow's clock wire, within 0.090 pF
     - stopped: no quarter stage had room for a leaf near the scheduler
   * - r43c
     - new leaves within 0.105 pF, groups within 0.090 pF
     - setup +0.274 ns, clock-pin slew 131.4 ps, hold +0.072 ns, 4,520 cells added
   * - r43d
     - a load beside a stage counted as its pin and a stub of 0.0095 pF (four gates had taken one
       stage from 0.135 to 0.188 pF); new leaves' flops kept in place after legalization
     - setup +0.308 ns, clock-pin slew 139.3 ps (the same leaf, 0.120 pF: its flops had spread in
       legalization), hold +0.101 ns, 4,409 cells added
   * - r43e
     - leaves within 140 um and 0.100 pF
     - setup +0.215 ns, clock-pin slew 141.9 ps, 4,533 cells added
   * - r43f
     - r43d, and a leaf over its bound after legalization splits its flops with a second leaf (3
       leaves)
     - setup +0.310 ns, clock-pin slew 140.1 ps (a gate set beside its stage, 96 um from its five
       registers: 0.047 pF routed, 0.243 ns at ss), hold +0.130 ns, 4,550 cells added
   * - r43g
     - gates' wires from their stage taken at 1.5 times the estimate
     - stopped: the two stages near the new gates had no room for all of them at that factor; at
       1.1 the plan was that of r43f
   * - r43h
     - r43f, and a gate beside its stage whose estimate is over the ``sdlclkp_4`` leaf bound moves
       towards its registers (two gates, 78 and 32 um)
     - setup +0.337 ns, clock-pin slew 119.5 ps, hold +0.060 ns, 126.58 mW, 4,396 cells added in the
       stage's count; clock-loads 0 pins over, worst 0.2217 ns

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=5`` on commit 5612bfd (layout r43h)::

  SIGNOFF PASS spe: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS spe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  own-checks: 8 passed, 0 failed
  clocks: ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 within 4.0 ns insertion and 0.7 ns skew
  clock nets: 1464 nets and 9685 pins read, 0 pins on 0 nets over their clock path limit, worst 0.2214 ns at u_overlap1.u_macro/clk1
  clock nets: 1496 nets and 10020 pins read, 0 pins on 0 nets over their clock path limit, worst 0.2217 ns at u_overlap1.u_macro/clk1

The first ``clock nets`` line is the start layout, the second the ECO's. The figures went to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5.1 (r41)
     - Release 1.5.2 (r43)
   * - Setup at ss, func (start layout)
     - +0.486 ns
     - +0.502 ns
   * - Setup at ss, func
     - +0.378 ns
     - +0.337 ns
   * - Hold at ff
     - +0.104 ns
     - +0.060 ns
   * - Clock-pin slew at tt
     - 126.1 ps
     - 119.5 ps
   * - Clock pins over 0.23 ns at ss, start and ECO
     - 15 pins on 7 nets (worst 0.2488 ns) and 9 nets (worst 0.250 ns, run r41)
     - 0 and 0, worst 0.2214 and 0.2217 ns
   * - Insertion and skew at ss (sign-off)
     - 3.19 and 0.36 ns
     - 3.34 and 0.47 ns
   * - Insertion and skew at ss, every sink (clock script)
     - 3.17 and 0.34 ns
     - 3.36 and 0.44 ns
   * - Workload power at tt
     - 126.29 mW
     - 126.58 mW
   * - Cells added, removed, moved, resized
     - 4,348, 1,373, 0, 0
     - 4,391, 1,373, 0, 0
   * - Mutants caught, general and control draws
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20 (the same survivors, 10, 12 and 25)
   * - Own checks
     - 8 of 8
     - 8 of 8

The clock offsets of ``cfg_clk`` (``make clock-offsets`` on these parasitics): 0.786 ns late and
0.818 ns early at ss, 0.391 and 0.396 at tt, 0.227 and 0.219 at ff.

What failed or went unchecked
-----------------------------

- The sign-off's electrical check still holds clock pins to the design limit of 0.75 ns; the clock
  path limit rests on the project's own check above.
- Mutants 10 and 25 of the ECO's draw survive with no case, and mutants 11 and 12 rest on the own
  proof (the sign-off's proof again decided neither).
- The ``BINS`` void after a change of ``BINS`` still has no run that reaches it.
- Hold at ff came to +0.060 ns on a scan shift path of the new scheduler registers
  (``held_unload[0][7]`` to ``held_unload[0][8]``), down from +0.104 ns.
