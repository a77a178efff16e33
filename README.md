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

Release 1.4 is a functional ECO on the routed layout of release 1.3: the
admission estimate now allows for trace backpressure (specification, section
Backpressure in the estimate). The RTL, testbench, cases and models of release
1.3 stay as they are; the change is a set of patches in `eco/admission/` that
make applies to a copy, and a layout stage on the release 1.3 database.
Release 1.4.1 is the same ECO with a fault of its admission check mended
(design review, finding A8). Release 1.5 adds two mends of the schedule to the
same ECO: a frame with slack may go ahead of a larger frame at its next pass
boundary, so that R0 at 512 points with R1 and R2 at 64 stays real-time at one
bin per point, and a grant in the cycle after `ENABLE` falls takes the run's
`BINS` and `DETECTOR`. Release 1.5.1 is release 1.5 with two reads of the patched RTL
that passed the end of their vectors mended, laid out so that it meets its
goals. Release 1.5.2 keeps every clock net within the constraints' clock path
limit of 0.23 ns at ss: the layout flow times its clock nets on the
sign-off's parasitics and gives nine of them a repeater, and the ECO places
its new clock loads on the same parasitics. Each release is laid out again
on the start layout, the layout of release 1.3 rebuilt by the flow, which
from release 1.5.2 includes the nine repeaters and the balance and repairs
after them. The picture shows the ECO's layout with the cells that it added
marked in red.

![routed layout of release 1.5.2, added cells in red](doc/layout.png)

The clock tree of the release (trunk, heads, feed and centre stages) is drawn
in `doc/clock_tree.png`.

## Status

This is release 1.5.2, and it is signed off. The release run r44 (`make
signoff SIGNOFF_FLAGS=--release` and `make handoff` on a clean checkout of
commit a217f79) gives **SIGNOFF PASS** for `spe` and for `spe_eco`, with the
record of run r43 compared; the own checks pass, eight of eight, and so do
the three hand-off checks (timing views within 6, 2 and 1 ps of the routed
block at ss, tt and ff).

The recording run r43 (`make signoff SIGNOFF_FLAGS=--record` on commit
5612bfd) gives **SIGNOFF PASS** for `spe` (the start of the ECO) and for
`spe_eco` (the ECO), with every goal met: setup at ss at +0.337 ns (goal
+0.30), the clock-pin slew at tt at 119.5 ps (goal 130) and the workload
power at 126.58 mW (goal 127.0). The own checks pass, eight of eight, and the
project's clock path check (`make clock-loads`) reads no clock pin over
0.23 ns at ss on either layout (worst 0.2214 and 0.2217 ns, at an SRAM clock
pin). The figures below are those of run r43. The RTL of release 1.3 is
frozen (see the specification, section RTL freeze); releases 1.4 to 1.5.2
change it only through the patches in `eco/admission/`.

Release 1.5.1 (runs r41 and r42) passed the sign-off, but the sign-off's
parasitics put 15 clock pins on 7 nets of its start layout (run r43) and 9
clock nets of its ECO's layout (run r41, worst 0.250 ns) over the clock path
limit, which the sign-off's electrical check does not
judge (it holds clock pins to the design limit of 0.75 ns). Release 1.5 (run
r39) is not signed off: it missed the setup and clock-pin slew goals, and its
own equivalence checks had no answer because of two reads past the end of a
vector in its patch (run r41).

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 3ddf1fa | r19 | first hand-off: layout, sign-off and views; the clock tree balanced by 2,322 delay buffers |
| 1.1 | 7f18d6b, and 9fa9c35 | r22, and r28 | testbench segments for two mutants and the own proof of the two survivors; layout of 1.0 unchanged |
| 1.2 | d14d247 | r31 | clock tree balanced by structure, a clock slew limit, power recovery; RTL, floorplan, pins, grid and scan unchanged |
| 1.3 | 87d8482 | r33 | registers that share an enable behind clock gates of synthesis, each a leaf driver of the tree; unit gates split by load; a tie cell beside every constant input; power goal met; RTL, outline, macros, pins, grid and scan chains unchanged |
| 1.4 | 21024a3 | r35 | admission estimate with trace backpressure, as a functional ECO on the routed layout of 1.3: 199 flip-flops, 6 clock gates, 1,732 cells added and 279 removed, none moved or resized; clock tree, pins, outline and placement of 1.3 kept |
| 1.4.1 | bcf0a28 | r37 | the ECO of 1.4 with its first admission check mended (the free time read with the candidate's own load, five cycles of checks voided after a grant under backpressure), laid out again on the routed layout of 1.3: 197 flip-flops, 6 clock gates, 1,618 cells added and 301 removed, none moved or resized |
| 1.5 (not signed off) | 4b22e37 | r38, r39 | frames with slack go ahead of a larger frame, so that R0 at 512 points with R1 and R2 at 64 stays real-time at one bin per point; a grant after `ENABLE` falls takes the run's `BINS` and `DETECTOR`; laid out again on the routed layout of 1.3: 284 flip-flops, 6 clock gates, 4,474 cells added and 1,373 removed, none moved or resized; setup and clock-pin slew goals missed |
| 1.5.1 | f660c8d | r41, r42 | release 1.5 with the other half's size and the check's estimate read within their vectors; new loads of a release register under 1.5 ns of slack behind a buffer beside it; laid out again on the routed layout of 1.3: 284 flip-flops, 7 clock gates, 4,348 cells added and 1,373 removed, none moved or resized |
| 1.5.2 | a217f79 | r43, r44 | every clock net within 0.23 ns at ss: the start layout's clock nets timed on the sign-off's parasitics, nine repeaters and 78 delay buffers (25 before); the ECO's new clock loads placed on the same parasitics, three new leaves split after legalization and two gates moved towards their registers: 284 flip-flops, 8 clock gates, 4,391 cells added and 1,373 removed, none moved or resized |

Each release is rebuilt by `make signoff` and `make handoff` on a clean
checkout of its commit. For release 1.3 that is commit 87d8482 (or 443f4ba);
from 1.4 on, `make signoff` builds the layout of 1.3 first and applies the
ECO to it. The scripts of releases 1.4 to 1.5.1 run at their commits; the
flow and ECO stage of release 1.5.2 replace them in the tree, and from
release 1.5.2 the start layout carries the clock repeaters.

Targets of the specification, on the layout of release 1.5.2 (run r43). A source that names run r36 or r37 is a figure of release 1.4.1 that run r43 did not measure again:

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | +0.337 ns slack (func; goal +0.30), +14.48 ns (shift) | sign-off r43 |
| Hold at ss and ff, 50 ps uncertainty | 0 | +0.060 ns at ff | sign-off r43 |
| Clock gate enables | setup and hold | +2.69 ns at ss, +0.41 ns at ff (worst of 828 gates) | worst paths, r36 |
| Port budgets: samples 5.3 ns, trace 6.7 ns, AXI 12.0 ns | from mean clock arrival | met; port skew within 0.16 ns | sign-off r43 |
| Clock insertion delay, every sink | 4.0 ns at ss | 3.36 ns clk, 3.33 ns cfg_clk | clock script, r43 |
| Clock skew, every sink | 0.7 ns at ss | 0.44 ns clk, 0.23 ns cfg_clk | clock script, r43 |
| Clock-pin slew at tt | 150 ps (goal 130) | 119.5 ps | sign-off r43 |
| Clock net slew at ss | 0.23 ns (constraints) | met: 0 of 10,020 pins of 1,496 clock nets over, worst 0.2217 ns (start layout: 0 of 9,685, worst 0.2214 ns) | own check `make clock-loads`, r43 |
| Registers behind a clock gate of synthesis | every shared enable of 4 to 10 bits | 3,143 of 3,332 enable registers of 1.3, and the 38 new ones behind 6 new gates (8 in the layout r43) | synthesis, layout r37 |
| Static IR drop per rail, SRAMs at 5 mW (estimate) | 3% | 0.34% | sign-off r43 |
| Utilization at RTL freeze | 45% | 45% at synthesis, 48.4% of the core routed | sign-off r43, own check passes |
| Frame time, 512 points, scaled to three multipliers | 1,024 cycles | 1,015 | bench workload, sign-off r43 |
| Latency, last R0 sample to last trace point | 1,600 cycles | 1,384 | bench latency, sign-off r43 |
| Complex multipliers | 2 to 3 | 3 | bench workload |
| Planned size | about 38,000 cells (bar 57,000) | 39,285 flat, buffers and ties aside (patched RTL) | sign-off r43 |
| DRC, LVS, antennas | clean | clean (density not checked) | sign-off r43 |
| Testbench on RTL, sky130 netlists, IHP netlist | 12 of 12 runs | 12 of 12 each | sign-off r43 (gatesim), own checks r43 |
| Coverage, lines and branches | 90% | 99.7%, 98.2% | sign-off r43 |
| Mutants, general and control draws | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off r43 |
| Scan chains | 8, balanced | 8 of 1,023 to 1,027 flops, 3 lockup latches | scan shift check, r43 |
| Power, workload at tt | 127.0 mW (goal) | 126.58 mW (SRAMs 84.1 mW of it, an estimate) | sign-off r43 |

Targets of the ECO (releases 1.4 to 1.5.2 against release 1.3; from release 1.5.2 the ECO starts from the layout of release 1.3 with the clock repeaters, whose own figures are given as "start"):

| Target | Release 1.3 | Release 1.4 (r35) | Release 1.4.1 (r37) | Release 1.5 (r39) | Release 1.5.1 (r41) | Release 1.5.2 (r43) |
|---|---|---|---|---|---|---|
| R0 frames dropped, R0 at 512 points and R1 and R2 at 64, `trace_ready` low one cycle in four | 5 of 16 at one bin per point (r34) | 0 of 16 at one, two and four bins per point (goal at most 0) | 0 of 16 at each | 0 of 16 at each | 0 of 16 at each | 0 of 16 at each |
| The same behind a FIFO sink of 16 words that drains three words in four cycles, and with bursts of 64 stalls in 256 cycles starting at cycles 0, 32, 160 and 192 of the pattern | | 0 and 0 (goals at most 0) | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 |
| Frames with slack dropped in the three steady runs, one stall in four | | | 9 | 0 | 0 | 0 |
| Every frame with `trace_ready` high, R0 at 512 points and R1 and R2 at 64, one bin per point, 104,000 cycles | | | 4 of 31 R2 frames dropped | every frame (onebin_64) | every frame (onebin_64) | every frame (onebin_64) |
| Frame time, latency without contention | 1,015 and 1,384 cycles | 1,015 and 1,384 (goals exactly these) | 1,015 and 1,384 | 1,015 and 1,384 | 1,015 and 1,384 | 1,015 and 1,384 |
| Cells added, removed, moved and resized | | 1,732 (plan at most 1,900), 279 (at most 300), 0, 0 | 1,618 (at most 1,900), 301 (at most 320), 0, 0 | 4,474 (plan at most 4,600, raised from 1,900 for the schedule's cones), 1,373 (at most 1,400), 0, 0 | 4,348, 1,373, 0, 0 | 4,391, 1,373, 0, 0 |
| Setup at ss, func | +0.486 ns | +0.414 ns (goal at least +0.30) | +0.401 ns | **+0.161 ns** | +0.378 ns | +0.337 ns (start layout +0.502 ns) |
| Hold at ff | +0.130 ns | +0.133 ns (goal at least 0) | +0.131 ns | +0.130 ns | +0.104 ns | +0.060 ns (start +0.132 ns) |
| Clock-pin slew at tt | 117.8 ps | 124.8 ps (goal at most 130) | 125.6 ps | **142.5 ps** | 126.1 ps | 119.5 ps (start 117.8 ps) |
| Workload power at tt | 124.65 mW | 125.97 mW (goal at most 127.0) | 125.85 mW | 126.46 mW | 126.29 mW | 126.58 mW (start 124.85 mW) |
| Insertion and skew at ss, every sink | 3.17 and 0.33 ns | 3.18 and 0.34 ns (clock script; goals at most 4.0 and 0.7, sign-off 3.18 and 0.36) | 3.20 and 0.36 ns (sign-off 3.18 and 0.36) | 3.17 and 0.33 ns (sign-off 3.19 and 0.36) | 3.17 and 0.34 ns (sign-off 3.19 and 0.36) | 3.36 and 0.44 ns (sign-off 3.34 and 0.47) |
| Scan chains | 8 of 991 or 992 flops | 8 of 1,014 to 1,018, every new flop on a chain | 8 of 1,013 to 1,017 | 8 of 1,024 to 1,026 | 8 of 1,023 to 1,027 | 8 of 1,023 to 1,027 |
| Every check, own check and hand-off check of r33 | pass | pass on the ECO's layout | pass | two goals and two own equivalence checks fail; hand-off not run | pass, hand-off checks included (r42) | pass, hand-off checks included (r44), and no clock pin over 0.23 ns at ss (own check) |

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
- Clock nets within the clock path limit of 0.23 ns at ss (release 1.5.2): the
  layout flow had judged its clock nets on the router's extraction, which
  reads long clock nets up to 12% lower than the sign-off's, and the
  sign-off's parasitics put 15 clock pins on 7 nets of the start layout
  (worst `clock_leaf_clk_gate_0_10/A`, 0.2488 ns, run r43) and 9 clock nets
  of the ECO's layout of release 1.5.1 (worst 0.250 ns, run r41). The flow's ECO stage
  now times every clock net above the leaves on OpenROAD's extraction, as the
  sign-off extracts them, and gives nine nets a repeater; the admission ECO
  places its new clock loads on the same parasitics, splits a new leaf whose
  flops spread in legalization, and moves a gate set beside its stage towards
  its registers when its wire is too long. `make clock-loads` reads every pin
  of every clock net and fails on any pin over the limit; it failed on the
  start layout of release 1.5.1 (15 pins on 7 nets) and passes on both
  layouts of release 1.5.2 (run r43).
- Power recovery on the logic, and the workload power goal (specification,
  section Power).
- A tie cell beside every constant input, the ECO's five included.
- Admission with trace backpressure (specification, section Backpressure in
  the estimate): the detector measures the stalls on the words that it
  offers, and the estimate lengthens its unload terms by an allowance from the
  level and the longest run of stalls. While `trace_ready` stays high no
  stall is counted, and lambda and B stay 0. The rule was reviewed by a reviewer who had no part in it, and its seven
  findings are in the review table (design review, section Admission review).
- The first check of a new candidate (release 1.4.1, finding A8): D is read
  with the candidate's own load at every check, and under backpressure a
  grant voids five cycles of checks, so that the allowance of a newly granted
  half is in D and B(h). Case first_r2 fails on the RTL of release 1.4 (R0
  frame 7 held 131 cycles) and passes on 1.4.1 (0 cycles).
- The schedule of release 1.5 (specification, sections Bank halves and port
  grants, Admission estimate): while another frame with slack waits, a frame
  with slack goes ahead of a larger frame at its next pass boundary, and the
  admission check counts its finish and the other frame's delay against both
  halves; the detector's backlog after a one-bin release and a change of
  `BINS` inside a check are allowed for. R0 at 512 points with R1 and R2 at
  64 at one bin per point keeps every frame (case onebin_64, which drops R2
  frames on release 1.4.1), and none of the 1,728 combinations of sizes and
  bins per point at 50% overlap and the reset phases drops a frame
  (`make eco-realtime`). The rules were reviewed, and the five findings are in
  the review table (design review, section Schedule review).
- Two reads of the patched RTL passed the end of their vectors (release
  1.5.1): `half_size[2*(~half) +: 2]` widened the half bit to 32 bits before
  the inversion, which a four-state simulator reads as x and synthesis
  truncated to the intended half, and the check read a 3-entry estimate array
  with a 2-bit index. Both are total reads now, and the equivalence of the
  patched RTL with its synthesis, which had no answer on release 1.5, passes.
  Verilator, which the bench and the real-time sweep use, had built the
  intended half.
- New loads on a release register whose release paths have under 1.5 ns of
  slack hang on a buffer beside its output (52 registers in release 1.5.1):
  two cone cells on one estimate register had taken 0.39 ns from a release
  path of the scheduler (run r41).
- A grant in the cycle after `ENABLE` falls takes the run's `BINS` and
  `DETECTOR` (cases grant_reset and slack_reset sweep `cfg_rst_n` across a
  grant; release 1.4.1 sent such a frame with the reset settings).
- Mutant 21 of the sign-off's draw (bit 1 of the candidate's burst sixteenths
  held at 1), which release 1.4 left without a test: case finish_r2 kills it,
  and the draw of release 1.4.1 has no survivor in the new logic (run r37).
- The ECO on the routed layout of release 1.3 (`flow/admission.tcl`): the
  fan-in cones of the changed registers copied in, the old logic swept, the
  new cells placed with every other cell locked, incremental routing; new
  flops on the scan chains with the chains balanced within four flops; the
  new gates as leaf drivers, given their quarter stages together and centred
  again on their registers once these are legalized, or, where the stages
  near the registers have no room for the wire (release 1.5), set beside
  their stages; the new clock loads on quarter stages with room, so that no
  stage that the ECO loads exceeds the clock path limit; new leaves within
  an estimated load on the spanning tree of their flops, and a new quarter
  stage beside a centre stage where no quarter stage has room (release
  1.5.1); from release 1.5.2 the release's clock loads read on the
  sign-off's parasitics, a new leaf split in two where legalization spread
  its flops, and a gate beside its stage moved towards its registers where
  its wire is too long.
- A chain of proofs to the final netlists, with `scan_en` at 0 (`make
  equiv`): for release 1.3 the RTL against the placed netlist and the final
  netlist against the placed one; for release 1.4.1 the patched RTL against its
  synthesis and the ECO's final netlist against that synthesis, both cut at
  every register and macro. The 1,062 compare points of the sign-off's `rtl`
  check that rest on random runs (the decimator's products) are so proved by
  the project's own chain (`tools/logs/equiv_chain.txt`).
- Hand-off views of release 1.5.2 (`make handoff`, see the integration notes):
  self-contained SDCs, SPEF at three RC corners, timing views at ss, tt and
  ff, abstract, netlist, GDS, IHP netlist of the patched RTL and SDC, each
  checked as the chip will read it.
- Own checks on the ECO's layout, all of which pass on release 1.5.2 (run r43): scan
  shift through every chain (with every clock gate's test enable on
  `scan_en`), no unknown control output after reset, the IHP netlist of the
  patched RTL through the patched testbench, only the kit wrappers differ,
  utilization, the proof that mutants 11 and 12 change no port (on the
  patched RTL), and the trace comparison with release 1.3; clock insertion
  and skew over every sink, and the two equivalence checks of the patched
  RTL (against its synthesis, and the IHP netlist against it); and every pin
  of every clock net of both layouts against the clock path limit.
- Metal fill: the block is delivered unfilled and the chip fills it
  (integration notes, section Metal fill).

Open:

- The void of checks after a change of `BINS` (finding S1) has no run that
  reaches it: no case writes `BINS` inside a check.
- Three mutants of the sign-off's draw survive on release 1.5.2 (run r43, as on 1.5.1 in run r41),
  and the draw passes its bar with 27 of 30: the known 12, mutant 10 (bit 1
  of the pass sequencer's size held at 1 in its parked branch) and mutant 25
  (a constant of the 256-point load in the check's estimate). The cases
  ahead_128 and free_r1 do not kill them. By our reading mutant 10 acts only
  while the sequencer is idle, where every take sets the size again, and
  mutant 25 only while both halves are busy, so neither reaches an output;
  that is reasoning, not a proof, and neither has a case.
- The fifth cycle of checks that a grant voids under backpressure (release
  1.4.1) has no test: a scratch search of 3,360 variants of the first_r2 and
  level_r2 settings under three `trace_ready` patterns found no run in which
  a build that voids four cycles differs (run r36), so the term rests on the
  reasoning of the specification (section Backpressure in the estimate). A
  mutant of it would survive.
- Two mutants survive the sign-off's mutant check (runs/r23.rst), and the
  check passes its bars with them, so no pending row can hold them. Neither
  can change a port in a zero-delay simulation, so only a proof can settle
  them. tool: the sign-off command's proof stops undecided at its time limit
  on 11 and cuts the clock gate out on 12, so it decides neither; runs r37,
  r42 and r43 tried both again with the same result (in the ECO's draw the
  clock gate mutant is again 12). The own proof `make mutant-proof`
  stands in for it on both (specification, section Mutant proof), on the
  patched RTL, and both are proved there.
- The tree builder's last check of release 1.3 lists three stages over their
  bound on estimated wires. Routed at ss on the ECO's layout of release 1.5.2
  (run r43), the trunk stage drives 0.132 of 0.170 pF (slew 0.150 ns), the
  free feed stage 0.054 of 0.060 pF (0.163 ns), and the free quarter stage
  `clock_tree_clk_free_quarter_3_copy_6_copy_1` 0.0902 pF for its 0.090 pF
  bound (0.173 ns), 0.0002 pF over. Other quarter stages of release 1.3 can
  read above their bounds once routed; no clock pin is over the slew limit.
- The admission protects 512-point frames only. Under backpressure the frames
  with slack can drop with their overflow flags (none in the steady runs of
  release 1.5, 9 of 31 R1 frames at one in four and one bin per point in
  release 1.4.1), and a 512-point frame can still drop when the
  backpressure rises after the windows that the estimate used (1 of 16 in the
  step run), when it exceeds what the level can express (42 stalls in 64 and
  more), when the trace port cannot carry the words at all, or before the
  first window closes (specification, section Backpressure in the estimate).
- With `trace_ready` high the patched RTL no longer equals release 1.3 where
  frames go ahead (sizes_a and sizes_b): the trace comparison holds the words
  of each resolution equal there and every word and cycle equal in the other
  runs without backpressure. It is a comparison of runs, not a proof.
- The schedule model admits frames with its own lookahead bound, not with the
  engine's estimate, does not let frames go ahead, and its backpressure
  allowance is not rounded to sixteenths as the engine's is, so its lists are
  the model's. The real-time list of the specification comes from the engine
  (`make eco-realtime`).
- 119 flip-flops of release 1.3 hold 0 in function, and the ECO adds five
  (bit 8 of the allowance registers); narrowing them is an RTL change, left
  out so that the mutant draw and the own proof stay those of the testbench.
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
check, the IHP synthesis, and the function sign-off of the ECO's patched copy
(`signoff run signoff/spe_eco.toml --only lock,design,bench`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make bench-verilator`, `make bench` | the twelve testbench runs in Verilator and in the four-state simulator |
| `make place` | synthesis, floorplan, scan, placement |
| `make route` | clock tree, routing, ECO with the clock balance, power recovery, GDS |
| `make eco-copy` | the patched copy of RTL, testbench, cases and models in `build/eco/admission` |
| `make admission` | the admission ECO on the routed layout of release 1.3 (synthesis of the patched copy, changed registers, layout stage) |
| `make signoff` | everything from a clean checkout: the layout of release 1.3, the ECO, the sign-off of both, the own checks on the ECO's layout, the clock script and the clock stage report |
| `make handoff` | the hand-off views of the current release and their checks (after `make signoff`) |
| `make clock-offsets` | the worst register paths between `clk` and `cfg_clk` at each corner, on the sign-off's parasitics |
| `make equiv` | the chain of proofs from the RTL to the final netlists of releases 1.3 and 1.4.1 |
| `make eco-trace-compare` | the trace words of release 1.3 and the patched RTL in the runs without backpressure: every word and cycle, or where frames move, the words of each resolution |
| `make eco-schedule` | the patched schedule model with backpressure (`doc/schedule_backpressure.rst`) |
| `make eco-realtime` | the patched testbench's measuring run over 2,228 settings, with the flags it reads |
| `make clock-check`, `make clock-loads` | clock insertion and skew over every sink at ss, tt and ff; routed loads of three stages, and every pin of every clock net against the clock path limit (a pin over it fails) |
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
- Schedule model results with trace backpressure
  (`doc/schedule_backpressure.rst`, generated by the patched model): the
  limits of release 1.4 and 1.3 under backpressure
- Integration notes (`doc/integration.rst`): for the chip integrator
- Runs (`runs/`): the table of layout runs and a record of each run that
  decided something; r19, r22, r31, r33, r35 and r37 are the runs of
  releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.4.1, r34 records the rule and
  layout attempts of the admission ECO, r36 the fix of release 1.4.1, its
  layout attempts and the recording run, r38 the schedule of release 1.5 and
  its layout attempts, r39 its recording run, r40 the quick runs after it,
  r41 the layouts and recording run of release 1.5.1, r42 its
  release run, and r43 the clock slew fix, the layouts and the recording
  run of release 1.5.2, and r44 its release run

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the only kit-specific files (RAM and clock-gate wrappers) |
| `tb/` | the self-checking top-level testbench and simulation models |
| `model/` | bit-exact reference model and schedule model (Python) |
| `tests/cases/` | testbench vectors and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree and routing scripts, and the admission ECO's stage (`flow/admission.tcl`) |
| `eco/admission/` | the patches of release 1.5.1 (unchanged in 1.5.2) to the RTL, testbench, cases and models, and the trace monitor of the comparison with release 1.3 |
| `signoff/` | sign-off configuration, locked limits and the IR feed points |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
