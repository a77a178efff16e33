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

![placed layout](doc/layout.png)

## Status

The design is **not signed off**. The whole sign-off run of the routed
layout (run r12 on commit ab70fa4) gives SIGNOFF PASS, but the project's own
clock script misses the insertion-delay and skew targets at ss, and that miss
stays open in `signoff/pending`. The RTL is frozen (see the specification,
section RTL freeze), with the outline fixed at 2916.86 by 2091.68 um of die.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | 13.333 ns | +0.51 ns slack (func), +14.14 ns (shift) | sign-off r12 |
| Hold at ss and ff, 50 ps uncertainty | 0 | +0.09 ns at ff, +0.44 ns at ss | sign-off r12 |
| Port budgets: samples 5.3 ns, trace 6.7 ns, AXI 12.0 ns | from mean clock arrival | met (inside the slack above) | sign-off r12 |
| Clock insertion delay, port registers and SRAM pins | 4.0 ns | **4.73 ns at ss** (2.75 tt, 1.91 ff) | clock script, r12 layout |
| Clock skew, port registers and SRAM pins | 0.7 ns | **0.89 ns at ss** (0.52 tt, 0.36 ff) | clock script, r12 layout |
| Static IR drop per rail, SRAMs at 5 mW (estimate) | 3% | 0.36% VDD, 0.35% VSS | sign-off r12 |
| Utilization at RTL freeze | 45% | 45% at synthesis, 48.4% routed | floorplan, sign-off r12 |
| Frame time, 512 points, scaled to three multipliers | 1,024 cycles | 1,015 | bench workload, sign-off r12 |
| Latency, last R0 sample to last trace point | 1,600 cycles | 1,384 | bench latency, sign-off r12 |
| Complex multipliers | 2 to 3 | 3 | bench workload |
| Planned size | about 38,000 cells | 41,998 by unit, 40,333 flat | synthesis on commit 57808aa, sign-off r12 |
| DRC, LVS, antennas | clean | clean | sign-off r12 |
| Testbench on RTL, sky130 netlists, IHP netlist | 12 of 12 runs | 12 of 12 each | sign-off r12 (gatesim), own checks |
| Coverage, lines and branches | 90% | 99.7%, 98.0% | sign-off r12 |
| Mutants, general and control draws | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off r12 |
| Power, workload at tt | | 127 mW (SRAMs 50 mW of it, an estimate) | sign-off r12 |

SRAM timing and power rest on typical-only models, derated by 10%, so every
figure that touches an SRAM is an estimate.

Closed:

- Specification, interface, review table, bit-exact and schedule models.
- RTL of every unit, testbench with twelve runs, coverage and mutants.
- Constraints by mode, synthesis (sky130hd and the IHP reference), floorplan,
  power grid, scan (eight chains, lockup latches), placement, clock tree,
  routing, ECO stage, GDS merged with the SRAM GDS, hand-off views
  (`make handoff`).
- Own checks: scan shift through every chain, no unknown control output after
  reset, the IHP netlist through the testbench and the equivalence check,
  only the kit wrappers differ, utilization.

Open:

- Clock insertion delay and skew at ss (own clock script). The trunk and tap
  take 1.9 ns and four to five tree levels follow; meeting 4.0 ns needs about
  two levels fewer.
- No metal fill was added and metal density is not checked.
- The admission estimate ignores trace backpressure, so steady moderate
  backpressure can drop 512-point frames (specification, section Admission).
- Only `COMPLEX_MULTIPLIERS` = 3 is built.
- `make signoff` has not been run in one go from a clean checkout. A clean
  clone rebuilt the layout through GDS and the hand-off views with a DEF
  identical to the signed-off one, and the sign-off command and the own checks
  ran on that layout in the working tree.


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
| `make route` | clock tree, routing, GDS |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off command and the project's own checks |
| `make synth-ihp` | the IHP reference netlist |

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD, Yosys, Verilator, KLayout, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools named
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
  decided something

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sky130/` and `rtl/ihp/` hold the only kit-specific files (RAM and clock-gate wrappers) |
| `tb/` | the self-checking top-level testbench and simulation models |
| `model/` | bit-exact reference model and schedule model (Python) |
| `tests/cases/` | testbench vectors and their generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, placement, clock tree and routing scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
