# spe: three-resolution spectrum engine

`spe` is the spectrum engine of a real-time spectrum analyzer ASIC. It takes
one complex sample stream (16-bit I and Q, up to 12.5 MS/s), decimates it by a
cascade of half-band filters into three resolutions (full rate, by 4, by 16),
and turns overlapping frames of 64 to 512 points of each resolution into
power traces: window, in-place radix-4 FFT with block floating point, and a
peak, sample or average detector per resolution. Firmware sets it up over
AXI4-Lite, and the traces leave on a 48-bit valid/ready stream.

The block is closed on sky130hd at 75 MHz at the ss corner (1.60 V, 100 C),
one flat hardened block with ten SRAM macros. The IHP SG13G2 build is the
reference: the same RTL, only synthesized at its slow corner.

![routed layout of release 1.2](doc/layout.png)

The clock tree of the release (trunk, heads, feed and centre stages) is drawn
in `doc/clock_tree.png`.

## Status

This is release 1.2. Run r31 (`make signoff SIGNOFF_FLAGS=--record` and
`make handoff` on a clean checkout of commit d14d247) gives **SIGNOFF OPEN**:
every check passes except one goal, the workload power, which stands in the
pending list (`signoff/pending`) at 128.5 mW against 127.0 mW. Every own check
passes, among them the clock script over every sink at ss, tt and ff and the
proof that mutants 11 and 12 change no port. Later commits add the figures
that r31 recorded (`runs/signoff.csv`, which the sign-off's record check
compares a plain `make signoff` against), the run records and documents. The RTL is frozen (see the specification, section
RTL freeze), with the outline fixed at 2916.86 by 2091.68 um of die.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 3ddf1fa | r19 | first hand-off: layout, sign-off and views; the clock tree balanced by 2,322 delay buffers |
| 1.1 | 7f18d6b, and 9fa9c35 | r22, and r28 | testbench segments for two mutants and the own proof of the two survivors; layout of 1.0 unchanged |
| 1.2 | d14d247 | r31 | clock tree balanced by structure, a clock slew limit, power recovery; RTL, floorplan, pins, grid and scan unchanged |

Each release is rebuilt by `make signoff` and `make handoff` on a clean
checkout of its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | +0.434 ns slack (func; goal +0.30), +14.61 ns (shift) | sign-off r31 |
| Hold at ss and ff, 50 ps uncertainty | 0 | +0.125 ns at ff | sign-off r31 |
| Port budgets: samples 5.3 ns, trace 6.7 ns, AXI 12.0 ns | from mean clock arrival | met; port skew within 0.28 ns | sign-off r31 |
| Clock insertion delay, every sink | 4.0 ns at ss | 3.69 ns clk, 3.60 ns cfg_clk (2.14 tt, 1.51 ff) | clock script, r31 |
| Clock skew, every sink | 0.7 ns at ss | 0.48 ns clk, 0.25 ns cfg_clk (0.32 and 0.18 tt, 0.25 and 0.14 ff) | clock script, r31 |
| Clock-pin slew at tt | 150 ps (goal 130) | 120.5 ps | sign-off r31 |
| Clock net slew at ss | 0.23 ns (constraints) | met on every clock net | sign-off r31 (electrical) |
| Delay buffers in the clock tree | each with its reason | 92, on 26 branches and 10 leaf groups, and 5 repeaters | ECO stage, r31 |
| Static IR drop per rail, SRAMs at 5 mW (estimate) | 3% | 0.34% VDD, 0.34% VSS | sign-off r31 |
| Utilization at RTL freeze | 45% | 45% at synthesis, 47.1% of the core routed (bound 48%) | floorplan, own check r31 |
| Frame time, 512 points, scaled to three multipliers | 1,024 cycles | 1,015 | bench workload, sign-off r31 |
| Latency, last R0 sample to last trace point | 1,600 cycles | 1,384 | bench latency, sign-off r31 |
| Complex multipliers | 2 to 3 | 3 | bench workload |
| Planned size | about 38,000 cells | 41,998 by unit, 40,333 flat | synthesis on commit 57808aa, sign-off r31 |
| DRC, LVS, antennas | clean | clean (density not checked) | sign-off r31 |
| Testbench on RTL, sky130 netlists, IHP netlist | 12 of 12 runs | 12 of 12 each | sign-off r31 (gatesim), own checks |
| Coverage, lines and branches | 90% | 99.7%, 98.0% | sign-off r31 |
| Mutants, general and control draws | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off r31 |
| Scan chains | 8, balanced | 8 of 991 or 992 flops, 3 lockup latches | scan shift check, r31 |
| Power, workload at tt | 127.0 mW (goal) | 128.5 mW (SRAMs 84.1 mW of it, an estimate); missed, pending | sign-off r31 |

SRAM timing and power rest on typical-only models, derated by 10%, so every
figure that touches an SRAM is an estimate.

Closed:

- Specification, interface, review table, bit-exact and schedule models.
- RTL of every unit, testbench with twelve runs, coverage and mutants.
- Constraints by mode, synthesis (sky130hd and the IHP reference), floorplan,
  power grid, scan (eight chains, each crossing between the clock trees at
  most once), placement, routing, GDS merged with the SRAM GDS.
- Clock tree of release 1.2 (specification, section Clock tree): every
  domain built from the same stages, stages split and sized by load against
  bounds from the Liberty tables, a clock-path transition limit of 0.23 ns at
  ss in the constraints, repeaters on long routed clock nets, and delay only
  for leaf groups outside a 0.30 ns budget, on the early branch. The plan was
  reviewed, and its eight findings are in the review table.
- Power recovery stage on the logic (specification, section Power).
- Hand-off views of release 1.2 (`make handoff`, see the integration notes):
  self-contained SDCs, SPEF at three RC corners, timing views at ss, tt and
  ff, abstract, netlist, GDS, IHP netlist and SDC, each checked as the chip
  will read it.
- Own checks: scan shift through every chain, no unknown control output after
  reset, the IHP netlist through the testbench and the equivalence check,
  only the kit wrappers differ, utilization, clock insertion and skew over
  every sink, and the proof that mutants 11 and 12 change no port.
- Metal fill: the block is delivered unfilled and the chip fills it
  (integration notes, section Metal fill).

Open:

- The workload power is 128.5 mW against the goal of 127.0 mW. Three
  attempts from different causes reached 130.0, 127.8 and 127.2 mW, the last
  only on layouts that broke a slew limit (runs/r29.rst). The SRAMs and the
  registers take 100.6 mW, fixed by the frozen RTL. The goal stands in the
  pending list.
- The sign-off's `rtl` check proves 23,567 of its 24,563 compare points and
  rests the other 996, the decimator's products (`u_decimator.product_inner`
  and kin), on 64 random runs of 20,000 cycles, not on a proof. Two proofs of
  the project cover them: the equivalence check of the placed netlist against
  the RTL (`make equiv`, whose checker accepts a certificate for the whole
  block with `scan_en` held at 0), and the sign-off's `equiv` check of the
  final netlist against the synthesized one. Together they do not prove the
  final netlist equal to the RTL: one links the RTL to the placed netlist,
  the other the synthesized netlist to the final one, and no proof links the
  synthesized netlist to the placed one, which adds scan and the placement's
  repairs. For the final netlist those 996 points rest on the random runs
  alone.
- Two mutants survive the sign-off's mutant check (runs/r23.rst), and the
  check passes its bars with them, so no pending row can hold them. Neither
  can change a port in a zero-delay simulation, so only a proof can settle
  them. tool: the sign-off command's proof stops undecided at its time limit
  on 11 and cuts the clock gate out on 12, so it decides neither. The own
  proof `make mutant-proof` stands in for it on both (specification, section
  Mutant proof), and both are proved there; they stay listed here because
  only the command's proof counts at its mutant check.
  - 11 (the idle pass sequencer's counter): proved in two parts, engine and
    scheduler (runs/r25.rst).
  - 12 (the decimator's clock gate on the inverted clock, so its registers
    load half a cycle early from values that do not change within the
    cycle): proved in a model with both clock edges, with the held sample
    words, the overlap buffers and the structure of the top as further
    parts (runs/r27.rst). The proof assumes a start from zeros and
    `scan_en` held at 0, as the function mode does.
- The testbench segment that kills mutant 24 (unload_r2) is exact to the
  cycle: it rests on one admission check that decides with 2 cycles of margin
  (specification, section Verification).
- The admission estimate ignores trace backpressure, so steady moderate
  backpressure can drop 512-point frames (specification, section Admission).
- The schedule model admits frames with its own lookahead bound, not with the
  engine's estimate (specification, section Admission estimate), so its
  real-time list can differ from the engine in edge configurations.
- Only `COMPLEX_MULTIPLIERS` = 3 is built.
- The timing with the chip's metal fill in is not checked; the block is timed
  without fill.
- The clock gates are not copied per region: the equivalence check gives no
  answer on copied gates (runs/r15.rst), so each unit keeps one gate at the
  root and a domain of its own.
- Clock insertion rose from 3.54 to 3.69 ns at ss, and skew from 0.33 to
  0.48 ns, because the tree is now balanced only to the timing's budget. The
  latest leaf group sits behind three repeaters of a branch that the router
  took round an SRAM, so most domains carry delay buffers to come within the
  budget of it (runs/r31.rst).
- A constant net from one tie cell reaches 76 flip-flop inputs across the
  die (0.92 pF). It meets the slew limit on the release layout, but on a
  layout with other routes it was 0.83 ns at ss against 0.75 ns, so a tie
  cell per region would be more robust.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the function
sign-off (lock, design, testbench, mutants, coverage), synthesis and the layout flow
through placement, the equivalence check of the placed netlist against the
RTL, the early sign-off of the placed layout, the floorplan and scan target
check, and the IHP synthesis.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make bench-verilator`, `make bench` | the twelve testbench runs in Verilator and in the four-state simulator |
| `make place` | synthesis, floorplan, scan, placement |
| `make route` | clock tree, routing, ECO with the clock balance, power recovery, GDS |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command, the project's own checks and the clock script |
| `make handoff` | the hand-off views of release 1.2 and their checks (after `make signoff`) |
| `make clock-check` | clock insertion and skew over every sink at ss, tt and ff |
| `make mutant-proof` | the own proof that mutants 11 and 12 change no port, with seven wrong claims that it must refute |
| `make paths`, `make image`, `make clock-map` | worst paths for the run records, the layout picture, the clock tree map |
| `make synth-ihp` | the IHP reference netlist |

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD and OpenSTA, Yosys (with its ABC and its Python scripting), Verilator,
KLayout, ImageMagick, Python 3 with NumPy, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, which also gives their versions and which tool runs
each step. The PDKs are sky130A (sky130_fd_sc_hd and the sky130 SRAM macros)
and ihp-sg13g2, found through `PDK_ROOT`.

## Documents

- Spectrum engine specification (`doc/specification.rst`): function,
  arithmetic, schedule, size, floorplan, clock tree and power grid
- Spectrum engine interface (`doc/interface.rst`): ports, trace word,
  registers, and the outcome where requests meet
- Design review (`doc/design_review.rst`): the review findings and what
  covers each
- Schedule model results (`doc/schedule_results.rst`, generated): the
  real-time list
- Integration notes (`doc/integration.rst`): for the chip integrator
- Runs (`runs/`): the table of layout runs and a record of each run that
  decided something; r19, r22 and r31 are the runs of releases 1.0, 1.1
  and 1.2

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the only kit-specific files (RAM and clock-gate wrappers) |
| `tb/` | the self-checking top-level testbench and simulation models |
| `model/` | bit-exact reference model and schedule model (Python) |
| `tests/cases/` | testbench vectors and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configuration, locked limits and the IR feed points |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
