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

![routed layout of release 1.3](doc/layout.png)

The clock tree of the release (trunk, heads, feed and centre stages) is drawn
in `doc/clock_tree.png`.

## Status

This is release 1.3. Run r33 (`make signoff SIGNOFF_FLAGS=--record` and
`make handoff` on a clean checkout of commit 87d8482) gives **SIGNOFF PASS**
with 29 checks passed and nothing pending. Every own check passes, among them
the clock script over every sink at ss, tt and ff, the scan shift through
every chain and the proof that mutants 11 and 12 change no port, and the
hand-off checks pass. Later commits add the figures that r33 recorded
(`runs/signoff.csv`, which the sign-off's record check compares a plain
`make signoff` against), the run records and documents, and two report
scripts that neither `make signoff` nor `make handoff` runs (the clock map
draws the leaf gates, the worst-path report lists the gate enables). The RTL is frozen (see the specification, section RTL
freeze), with the outline fixed at 2916.86 by 2091.68 um of die.

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 3ddf1fa | r19 | first hand-off: layout, sign-off and views; the clock tree balanced by 2,322 delay buffers |
| 1.1 | 7f18d6b, and 9fa9c35 | r22, and r28 | testbench segments for two mutants and the own proof of the two survivors; layout of 1.0 unchanged |
| 1.2 | d14d247 | r31 | clock tree balanced by structure, a clock slew limit, power recovery; RTL, floorplan, pins, grid and scan unchanged |
| 1.3 | 87d8482 | r33 | registers that share an enable behind clock gates of synthesis, each a leaf driver of the tree; unit gates split by load; a tie cell beside every constant input; power goal met; RTL, outline, macros, pins, grid and scan chains unchanged |

Each release is rebuilt by `make signoff` and `make handoff` on a clean
checkout of its commit.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | +0.486 ns slack (func; goal +0.30), +14.90 ns (shift) | sign-off r33 |
| Hold at ss and ff, 50 ps uncertainty | 0 | +0.130 ns at ff | sign-off r33 |
| Clock gate enables | setup and hold | +3.08 ns at ss, +0.40 ns at ff (worst of 821 gates) | worst paths, r33 |
| Port budgets: samples 5.3 ns, trace 6.7 ns, AXI 12.0 ns | from mean clock arrival | met; port skew within 0.14 ns | sign-off r33 |
| Clock insertion delay, every sink | 4.0 ns at ss | 3.17 ns clk, 3.15 ns cfg_clk (1.84 tt, 1.29 ff) | clock script, r33 |
| Clock skew, every sink | 0.7 ns at ss | 0.33 ns clk, 0.20 ns cfg_clk (0.20 and 0.12 tt, 0.15 and 0.08 ff) | clock script, r33 |
| Clock-pin slew at tt | 150 ps (goal 130) | 117.8 ps | sign-off r33 |
| Clock net slew at ss | 0.23 ns (constraints) | met on every clock net | sign-off r33 (electrical) |
| Delay buffers and repeaters in the clock tree | each with its reason | 25 delay buffers on 19 branches and 4 leaf groups, no repeater | ECO stage, r33 |
| Registers behind a clock gate of synthesis | every shared enable of 4 to 10 bits | 3,143 of 3,332 enable registers, 342 gates as 810 leaf gates | synthesis, layout r33 |
| Largest constant net | one leaf group's area | one load: each of the 159 constant inputs has its own tie cell | layout r33 |
| Static IR drop per rail, SRAMs at 5 mW (estimate) | 3% | 0.33% VDD, 0.33% VSS | sign-off r33 |
| Utilization at RTL freeze | 45% | 45% at synthesis, 47.0% of the core routed (bound 48%) | floorplan, own check r33 |
| Frame time, 512 points, scaled to three multipliers | 1,024 cycles | 1,015 | bench workload, sign-off r33 |
| Latency, last R0 sample to last trace point | 1,600 cycles | 1,384 | bench latency, sign-off r33 |
| Complex multipliers | 2 to 3 | 3 | bench workload |
| Planned size | about 38,000 cells | 38,547 by unit, 38,118 flat | synthesis with clock gates (runs/cell_counts.rst), sign-off r33 |
| DRC, LVS, antennas | clean | clean (density not checked) | sign-off r33 |
| Testbench on RTL, sky130 netlists, IHP netlist | 12 of 12 runs | 12 of 12 each | sign-off r33 (gatesim), own checks |
| Coverage, lines and branches | 90% | 99.7%, 98.0% | sign-off r33 |
| Mutants, general and control draws | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off r33 |
| Scan chains | 8, balanced | 8 of 991 or 992 flops, 3 lockup latches | scan shift check, r33 |
| Power, workload at tt | 127.0 mW (goal) | 124.65 mW (SRAMs 84.1 mW of it, an estimate) | sign-off r33 |

SRAM timing and power rest on typical-only models, derated by 10%, so every
figure that touches an SRAM is an estimate.

Closed:

- Specification, interface, review table, bit-exact and schedule models.
- RTL of every unit, testbench with twelve runs, coverage and mutants.
- Constraints by mode, synthesis (sky130hd and the IHP reference), floorplan,
  power grid, scan (eight chains, each crossing between the clock trees at
  most once), placement, routing, GDS merged with the SRAM GDS.
- Clock gating of release 1.3 (specification, section Clock gating):
  synthesis gates every shared enable of 4 to 10 bits, the layout makes each
  gate a leaf driver of its domain, split by load, with its test enable on
  `scan_en`. The plan was reviewed, and its ten findings are in the review
  table.
- Clock tree (specification, section Clock tree): every domain built from the
  same stages, stages and unit gates split and sized by load against bounds
  from the Liberty tables, a clock-path transition limit of 0.23 ns at ss in
  the constraints, repeaters on long routed clock nets, and delay only for
  leaf groups outside a 0.30 ns budget, on the early branch.
- Power recovery on the logic, and the workload power goal (specification,
  section Power).
- A tie cell beside every constant input.
- Hand-off views of release 1.3 (`make handoff`, see the integration notes):
  self-contained SDCs, SPEF at three RC corners, timing views at ss, tt and
  ff, abstract, netlist, GDS, IHP netlist and SDC, each checked as the chip
  will read it.
- Own checks: scan shift through every chain (with every clock gate's test
  enable on `scan_en`), no unknown control output after reset, the IHP
  netlist through the testbench and the equivalence check, only the kit
  wrappers differ, utilization, clock insertion and skew over every sink, and
  the proof that mutants 11 and 12 change no port.
- Metal fill: the block is delivered unfilled and the chip fills it
  (integration notes, section Metal fill).

Open:

- The sign-off's `rtl` check proves 23,501 of its 24,563 compare points and
  rests the other 1,062, the decimator's products (`u_decimator.product_inner`
  and kin), on 64 random runs of 20,000 cycles, not on a proof (996 in release
  1.2). Two proofs of the project cover them: the equivalence check of the
  placed netlist against the RTL (`make equiv`, whose checker accepts a
  certificate for the whole block with `scan_en` held at 0), and the
  sign-off's `equiv` check of the final netlist against the synthesized one.
  Together they do not prove the final netlist equal to the RTL: one links
  the RTL to the placed netlist, the other the synthesized netlist to the
  final one, and no proof links the synthesized netlist to the placed one,
  which adds scan, the test enables of the gates and the placement's repairs.
  For the final netlist those 1,062 points rest on the random runs alone.
- Two mutants survive the sign-off's mutant check (runs/r23.rst), and the
  check passes its bars with them, so no pending row can hold them. Neither
  can change a port in a zero-delay simulation, so only a proof can settle
  them. tool: the sign-off command's proof stops undecided at its time limit
  on 11 and cuts the clock gate out on 12, so it decides neither; run r33
  tried both again with the same result. The own proof `make mutant-proof`
  stands in for it on both (specification, section Mutant proof), and both
  are proved there; they stay listed here because only the command's proof
  counts at its mutant check.
  - 11 (the idle pass sequencer's counter): proved in two parts, engine and
    scheduler (runs/r25.rst).
  - 12 (the decimator's clock gate on the inverted clock, so its registers
    load half a cycle early from values that do not change within the
    cycle): proved in a model with both clock edges, with the held sample
    words, the overlap buffers and the structure of the top as further
    parts (runs/r27.rst). The proof assumes a start from zeros and
    `scan_en` held at 0, as the function mode does.
- 119 flip-flops hold 0 in function (scheduler lengths and estimates, the
  overlap buffers' boundary counts and others, 0.20 mW; specification,
  section Power). Narrowing them is an RTL change, left out so that the
  mutant draw and the own proof stay those of the locked testbench.
- The registers of one enable are placed by their data, so the tree splits
  the 342 gates of synthesis into 810 leaf gates, 330 of which drive fewer
  than 4 registers (mean 3.9). Placing each gate's registers together would
  save gates.
- 189 enable registers keep their multiplexers: 124 bits in sets below 4,
  and 65 in sets (configuration fields, `run_phase`, `twiddle1_a_wdata`) that
  synthesis left ungated without a stated reason.
- The IHP reference has no scan. Its gates of synthesis keep their test
  enables tied low until a scan insertion joins them to `scan_en`.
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
- The unit gates are split only at the root, not copied per region: copies
  made before the equivalence check of the placed netlist leave that check
  undecided (runs/r15.rst), so each unit keeps its domain.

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
| `make handoff` | the hand-off views of release 1.3 and their checks (after `make signoff`) |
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
  arithmetic, schedule, size, floorplan, clock tree, clock gating, power grid
  and power
- Spectrum engine interface (`doc/interface.rst`): ports, trace word,
  registers, and the outcome where requests meet
- Design review (`doc/design_review.rst`): the review findings and what
  covers each
- Schedule model results (`doc/schedule_results.rst`, generated): the
  real-time list
- Integration notes (`doc/integration.rst`): for the chip integrator
- Runs (`runs/`): the table of layout runs and a record of each run that
  decided something; r19, r22, r31 and r33 are the runs of releases 1.0,
  1.1, 1.2 and 1.3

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
