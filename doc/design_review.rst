Design review
=============

The plan was reviewed twice before the RTL, each time by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported only faults they could show. The table keeps each finding with its
failing case, its severity, the fix that is now in the specification, and the
testbench run or flow run that covers it. Findings that several reviewers
reported alike share one row.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1, L1, B1
     - All three resolutions at 512 points and 50% overlap, one bin per point.
       R1's load stalls R0's transform, R0's 512-cycle unload holds its half
       past the next R0 boundary, and that R0 frame finds both halves taken.
     - high
     - Phase registers place the R1 and R2 boundaries 176 R0 samples after
       R0's, past R0's transform and in different R0 hops (reset values 0, 176
       and 688).
     - bench run onebin (no overflow); schedule model
   * - O2
     - R0 and R2 at 512 points, R1 at 256. Earliest deadline first lets R1 and
       R2 hold both halves when the next R0 frame falls due.
     - high
     - A frame with slack is admitted only if a half stays free at every
       512-point boundary before it finishes (rule as revised after case 2 of
       the second review).
     - schedule model; bench runs sizes_a, sizes_b (cases contention_r0 and
       contention_r1 with frames refused and waiting beside 512-point frames)
   * - O3, L5, B2
     - The frame time is 948 + 5D cycles to the last read, and a 64-point frame
       at 50% overlap is due every 146 cycles, against 103 + 4D.
     - medium
     - D is 8 (at most 10), and the sums are corrected in the specification,
       section Frame time.
     - bench run workload (``FIGURE frame_cycles``); bench run sizes_a (64
       points at 50%)
   * - O4
     - With the loader deeper than the butterfly, the load's last pair writes
       in the same cycles as the first butterflies that issue after it.
     - medium
     - The loader pipeline is exactly as deep as the butterfly pipeline, and
       butterfly issue resumes only after the loader's last write.
     - RTL assertion that no bank port A takes two writes in a cycle, active in
       every run
   * - O5, B3
     - Two complex multipliers give a latency of 1,628 cycles, over the 1,600
       cycles that do not scale with the multiplier count.
     - medium
     - ``COMPLEX_MULTIPLIERS`` is 3.
     - bench run latency (``FIGURE latency_cycles``)
   * - L2
     - R0 at 12.5% overlap and R1 at 50% have boundary offsets that take every
       value modulo 384 cycles, so two 309-cycle loads can collide.
     - high
     - The loader alternates cycle by cycle between two due frames.
     - bench run two_due; schedule model
   * - L3
     - A twiddle write after ``cfg_rst_n`` alone meets the butterfly's read on
       twiddle copy 1, and a window write can meet the loader's read of the
       same word.
     - medium
     - Twiddle writes are refused with SLVERR while the engine is enabled or
       any frame holds a half. A window write waits one cycle when the loader
       reads its word.
     - bench runs tables, reset_cfg; RTL assertion on same-address access
   * - L4
     - An asynchronous reset assertion clears registers that the other domain
       samples inside its setup window.
     - medium
     - Superseded by case 1 of the second review.
     - see case 1
   * - B4
     - SRAM pins are on all four edges and the address and mask pins carry a
       0.04 ns slew limit that no driver meets at ss.
     - medium
     - Each port's address and control registers sit beside its pin group. The
       limit is held to an SDC max transition and the pins are listed as macro
       pins with that reason.
     - routed timing and the electrical check of the whole sign-off run r11
       (both passed)
   * - B5
     - A tree rooted at the bank cluster reaches the west registers after about
       5 mm, so the insertion delay exceeds 4.0 ns.
     - medium
     - A clock-inverter trunk from the south-west corner to the centre of the
       leaf drivers, three quarter-split levels below it, and leaf groups
       balanced on extracted wires (specification, section Clock tree).
     - the insertion and skew script over every sink on the routed tree of the
       release run r19: 3.54 ns and 0.33 ns at ss for ``clk``, 3.58 ns and
       0.33 ns for ``cfg_clk``, met at tt and ff

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``rst_n`` falls just before a ``clk`` edge. An asynchronously asserted
       reset changes registers that feed the configuration domain and RAM
       pins at an arbitrary time, and static timing cannot see it.
     - high
     - Both edges of each reset are synchronized in their own domain, and the
       result is used only as a synchronous reset.
     - bench runs reset_core, reset_cfg; the crossing and structure checks of
       sign-off run r11 (passed)
   * - 2
     - R0 at 512 points and R1 at 256, 50% overlap, one bin per point. The
       half-reservation rule makes every R1 frame wait for its own half, which
       is never free before the next R0 boundary, so every R1 frame is dropped.
     - high
     - A frame with slack is admitted if at least one half, not necessarily
       its own, will be free at every 512-point boundary before it finishes.
     - schedule model (this configuration is in its list); bench run
       backpressure (case deadline, frames with slack dropped at their
       deadline)
   * - 3
     - ``cfg_rst_n`` alone in the third pass of a 512-point frame returns the
       size register to its reset value, and the sequencer and the detector
       change their counts mid-frame.
     - high
     - Size, bins per point, detector type, resolution and exponent are stored
       with the bank half when the load is granted, and all units use that
       copy. Size, overlap and phase are taken only at the engine start.
     - bench runs config_change, reset_cfg
   * - 4
     - The AXI port still accepts transfers for two ``cfg_clk`` edges after the
       core has entered reset, and a write just before the reset loses its
       acknowledgement.
     - high
     - The core closes first: the AXI port stops accepting, accepted table
       requests complete, and the core logic enters reset eight cycles later.
     - bench run reset_core (no transfer accepted while the core is closed,
       the accepted write answered, an access in the first cycle after the
       reset)

Clock tree review
-----------------

The clock tree plan of release 1.2 was reviewed before its layout runs were
judged, by a reviewer who had only the requirements and the plan. The
reviewer recomputed the cell figures from the Liberty files and worked the
wire loads at the plan's estimate (0.165 fF/um) and at the worst measured
0.194 fF/um.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A trunk inverter 900 um from the next carries 0.187 pF at the
       estimate and 0.213 pF at 0.194 fF/um (0.234 ns, over the 0.23 ns
       limit). The trunk sits above the root, so the bound check below the
       root never sees it.
     - high
     - Trunk stages at most 800 um apart, and the final bound check of the
       tree stage covers every clock net, the trunk and the clock gates too.
       Routed trunk nets measure up to 0.151 pF and 0.169 ns at ss.
     - stage table of the release run; sign-off electrical check
   * - T2
     - The plan's "odd count" of trunk inverters, if it counts the one beside
       the port buffer, clocks every sink on the falling edge.
     - low
     - The text gives the total: an even count of inverters between the port
       buffer and the root, the one beside the buffer included.
     - gate-level simulation and scan shift of the routed netlist
   * - T3
     - At the plan's own bounds the decimator path below the root takes
       2.16 ns at ss, so insertion is about 3.5 ns, not 3.2 ns, and the
       port's assumed driver is not named.
     - medium
     - The budget is restated from the stage delays and the measured
       insertion, with the driver (``clkbuf_4`` in the constraints) named.
     - own clock script at ss, tt and ff
   * - T4
     - Inverter stages scale by 0.47 from ss to ff and the delay buffers by
       0.40, so a group padded by 0.30 ns keeps more of its lead at ff. A
       group 0.78 ns early and padded by 0.30 ns is 0.25 ns early at ff, over
       the 0.23 ns hold slack of the paths between the clocks. The plan's
       "any spread below 0.5 ns" claim is wrong.
     - medium
     - The claim is dropped. The budget stays at 0.30 ns, which leaves at
       most about 0.18 ns at ff, and the crossings are timed at ff with 5% OCV
       by the sign-off's slack check on the balanced layout.
     - sign-off slack check (hold, ff, both modes)
   * - T5
     - The clock gate heads its domain but has no bound, and five
       ``clkbuf_16`` first feed stages (0.037 pF) put it over 0.20 ns. A
       split of the head would copy the gate, which the equivalence check
       cannot match.
     - medium
     - A gate is never copied: only the free sinks' ``clkbuf_4`` head is in
       the split levels. The gate's load is checked against 0.036 pF in the
       final bound check and reported.
     - stage table of the release run
   * - T6
     - A port register can lie the group spread plus 0.1 ns from the clock's
       mean, so the 0.5 ns port skew rule allows a spread of 0.40 ns, not
       0.45 ns.
     - low
     - Corrected to 0.40 ns. The 0.30 ns budget meets it.
     - sign-off clocks check (port skew)
   * - T7
     - 32 flop clock pins load about 0.053 pF before wire, so every full leaf
       group is split, and the plan does not say that shares are formed by
       place. The SRAM clock-pin capacitance is not given.
     - low
     - The text says that a group is split into shares cut across the longer
       side of its box, and gives the SRAM clock pin (0.0069 pF). The initial
       groups stay at 32 sinks, and the load bound sets the final size (about
       10 sinks a leaf on average).
     - stage table of the release run
   * - T8
     - The stage table puts the last feed stage half way to the domain's
       centre, but the split rule keeps feed copies at the root, so a copy
       at the root would drive the decimator's 1,500 um.
     - low
     - Copies of a feed stage stay where that stage is, which for the last
       one is half way out, and a copy with a single far load moves towards
       it. The text now says so.
     - stage table of the release run

Clock gating review
-------------------

The clock gating plan of release 1.3 was reviewed before its layout runs were
judged, by a reviewer who had only the requirements and the plan. The
reviewer recomputed the cell figures from the Liberty files at ss, tt and ff
and estimated the gates' power at 75 MHz.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan gives no reset rule. A gate whose enable lacks the reset
       term would hold a synchronously reset register unclocked through
       reset, and a gate with an unknown enable gives an unknown clock in a
       four-state run of the netlist.
     - high
     - The plan states that a register loaded by a synchronous reset has the
       reset in its enable, so its gate is open in reset, which the
       equivalence checks prove. The x-check runs the synthesized and the
       routed netlist from an unknown state through reset.
     - ``make equiv``, sign-off ``equiv`` and ``rtl``, own x-check
   * - G2
     - 10 bits at 0.0035 pF each leave 0.9 fF under the 0.0355 pF bound, so
       most gates are split, and a copy can hold 1 to 3 bits, below the
       4-bit rule.
     - medium
     - Gates are split by load like leaf buffers, at 0.8 of the cell bound,
       and each copy takes the smallest gate that meets its load. The release
       record gives gates, copies and registers by unit.
     - release record, sign-off clocks check (slew)
   * - G3
     - No rule for gates that are open in most cycles: a 4-bit gate open in
       95% of the cycles costs more than it saves.
     - medium
     - The release record gives each unit's share of open cycles in the
       workload, weighted by registers (1 to 15%), and the power by class
       against release 1.2.
     - sign-off power check, ``scripts/gate_shares.py``
   * - G4
     - "Before any layout run" named checks that run on layout netlists; the
       routed netlist and the scan_en condition of the sign-off's check were
       not named, nor how the checkers model the gate.
     - medium
     - The Equivalence subsection names each check, its netlist and its
       held inputs, and that the checkers read the gate from Liberty.
     - sign-off ``equiv`` and ``rtl`` of the release run
   * - G5
     - The IHP netlist keeps its gates' test enables low, so its scan would
       not shift through them.
     - medium
     - The IHP reference has no scan; its scan insertion would join the test
       enables in the same step as on sky130hd. The plan says so.
     - not covered: the IHP reference has no scan insertion
   * - G6
     - "Late" has no number in synthesis, unit-gate enables lose the whole
       tree latency, and enables from the other clock do not share the
       quarter stage.
     - medium
     - The sign-off times every gate's enable at every corner, and the release
       record lists the ten worst setup paths with those that end at a gate.
       Unit-gate enables and the crossings are timed as before.
     - sign-off slack check, release record
   * - G7
     - The leaf delay offset was given at the bounds and at tt only. A
       ``clkbuf_8`` with one sink takes 0.25 ns at ss, so the spread is larger.
     - low
     - The plan gives the leaf delays over the release layout's loads at ss
       and ff.
     - own clock script at ss, tt and ff
   * - G8
     - The least-bits rule used average figures of the release 1.2 power
       table, which include cycles with the unit gates closed.
     - low
     - The rule is derived from the Liberty clock-pin energy at tt (40 fJ a
       cycle).
     - sign-off power check
   * - G9
     - The IHP limit of 8 bits was justified by a tree that the IHP netlist
       does not have, and no check covers the IHP gates.
     - low
     - The text says that the limit is the kit's fan-out limit of 8 and that
       the IHP netlist has no layout. The own IHP check proves that netlist
       equal to the RTL and runs the testbench on it, gates included.
     - own IHP check
   * - G10
     - The decimator's later stages were said to take one sample in 12 to 96;
       each half-band stage halves the rate.
     - low
     - Reworded.
     - none needed

Admission review
----------------

The backpressure rule of release 1.4 (specification, section Backpressure in
the estimate) was reviewed before its RTL was judged, by a reviewer who had
only the requirements and the specification with the rule. The reviewer worked
the steady configuration of the new testbench runs, window-aligned and bursty
patterns, level changes around a grant and the behaviour with
``trace_ready`` high through the rule by hand. The first version of the rule
counted every cycle with ``trace_ready`` low in fixed windows of 64 cycles and
kept the level of each half's grant. The fixes below are in the rule as it
stands.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A sink with a FIFO that drains three words in four cycles holds
       ``trace_ready`` high while idle, so the level was 0 through R0's load
       and passes and in the first window of its unload. At one bin per
       point an R1 frame was admitted with D = 544 against T = 677, about 75
       cycles short of the real unload, and two slack loads in R0's passes
       then cost the next R0 frame.
     - high
     - Only cycles with a word offered are counted, in windows of 64 offered
       cycles, and the level holds through idle time.
     - backpressure run, FIFO sink segments
   * - A2
     - A sink that raises ``trace_ready`` only with ``trace_valid`` stalls
       nothing but gave level 15 in every idle window, so no frame with
       slack was admitted during R0's load and passes.
     - medium
     - As A1: no stall is counted without a word offered.
     - backpressure run, ready-with-valid segment (exact stream)
   * - A3
     - Backpressure of 64 cycles in every 256 gave levels 15, 0, 0, 0 when
       aligned with the windows, so three checks in four used the release 1.3
       estimate.
     - medium
     - The level follows a higher window at once and falls one step per
       window, so a burst is kept for several windows.
     - backpressure run, burst segments at phases 0 and 32
   * - A4
     - A half granted at level 0 kept that level until its passes: with the
       backpressure rising just after an R0 grant, an R1 frame was admitted
       with D = 1,350 against T = 1,436, although R at the new level was
       1,503.
     - medium
     - Each half's allowance S(h) and the candidate's S(X) are taken at the
       current level, so they follow a change at once. The other half's
       allowance held in R at the grant keeps its level, and stalls that
       start while no word is offered cannot be seen; the specification
       lists both.
     - backpressure run, step segment (every drop flagged, count recorded)
   * - A5
     - The rule claimed no figures for the steady configuration: how many
       frames with slack drop at each bins-per-point value was not stated,
       and no run backed the limit.
     - medium
     - The steady runs print the drops by resolution, the schedule model
       gives the configuration with and without backpressure, and section
       Real-time configurations states the limits.
     - backpressure run, steady segments; schedule model
   * - A6
     - The estimates grow with the level, so constant register bits of the
       release 1.3 list turn live.
     - low
     - The allowances sit in registers of their own, so the release 1.3
       list stands; it adds the five allowance bits that hold 0.
     - synthesis of the patched RTL, own x-check
   * - A7
     - Found by the burst segments after the fixes above, not by the review:
       with 64 stalls in every 256 cycles starting at cycle 160 or 192 of the
       pattern, 2 and 8 of 16 R0 frames dropped. A burst at the end of R0's
       unload held its last reads, so an R1 frame admitted with D = 89
       against T = 90 met an R0 half that took 128 cycles more.
     - high
     - The longest run of stalls B is kept beside the rate and added to every
       allowance and to the unload value.
     - backpressure run, burst segments at phases 160 and 192
   * - A8
     - Found by the search for a test of mutant 21 (run r35), not by the
       review: under backpressure the compare stage took D from a register a
       cycle behind the one that holds R(o) plus L(X), so at the first check
       of a new candidate D lacked that candidate's load. In first_r2 (one
       stall in four) R2 frame 0 was admitted with D about 30 cycles inside
       the R1 frame end instead of 85 beyond it, and its load held R0 frame 7
       by 131 cycles. Reasoning over the fix found a second gap of the same
       kind: S(h) of a half that was just granted reaches D and B(h) a cycle
       after R(h), so a check in the fifth cycle after a grant read the half
       without its allowance.
     - high
     - L(X) + S(o) is summed beside the candidate, so that D is one add on
       R(o) as in release 1.3 and every check reads the candidate's own
       load; while lambda or B is not 0 a grant voids five cycles of checks,
       not four.
     - backpressure run, first_r2 segment (fails on the RTL of r35 with R0
       frame 7 held 131 cycles); the fifth voided cycle has no run that
       reaches it (listed in the specification)

Schedule review
---------------

The schedule of release 1.5 (specification, sections Bank halves and port
grants, Admission and Admission estimate) was reviewed before its layout, by a
reviewer who had only the requirements and the specification with the new
rules. The reviewer worked the rule for frames going ahead, the detector
backlog term and the settings taken in the cycle after ``ENABLE`` falls
through concrete cases by hand: the configuration of R0 at 512 points with R1
and R2 at 64 at one bin per point, the finish and free-time bounds with the
other frame loading and in its passes, and a configuration reset at the edge
of a grant. Findings S3 and S4 came before the review, from the sweep of the
measuring run over settings, and are in the rules that it read.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``BINS`` written between the choice of a candidate going ahead and its
       grant: the check used E and U of the old bins per point, the grant
       stored the new ones. R0 at 512 points without overlap, R1 at 256 and
       R2 at 512 at 50% overlap: an R1 frame checked at four bins per point
       and granted at one finishes about 105 cycles after its F, and an R2
       frame end in that time finds both halves busy.
     - high
     - A change of ``BINS`` voids the checks whose grants fall in the seven
       cycles after it, which covers the two registers that the budgets
       follow and the four cycles of the check.
     - no run reaches it: no case writes ``BINS`` inside a check (listed in
       the README)
   * - S2
     - The Admission bullet let a frame go ahead of one in its last pass,
       while the estimate asked for more than N(o)/4 + 33 cycles of passes
       left. With 137 to 161 cycles left the two readings give different
       trace orders.
     - low
     - The bullet states the same margin as the estimate.
     - specification
   * - S3
     - Found by the sweep, not by the review: with the finish alone checked,
       a frame going ahead that finished before every 512-point frame end
       still delayed the other frame past one. R0 at 512 points and one bin
       per point, R1 at 64 and R2 at 512: two R1 frames went ahead of an R0
       frame in one hop, an R2 frame took the half that the second one freed,
       and R0's next frame found both halves busy (19 of 1,728 settings at
       50% overlap dropped R0 frames).
     - high
     - D counts the candidate's whole budget, and the frame ends before the
       later of F and D count against both halves.
     - onebin run, every-frame case with R2 at 512 points; the sweep
   * - S4
     - Found by the sweep, not by the review: at R0's release the detector
       still held eight groups of its one-bin unload, so a 64-point frame at
       four bins per point that followed took 41 cycles to its last read,
       against the 32 of its floor. R1 was admitted into R0's half with
       D = 32 against T = 36 and the next R0 frame found both halves busy.
     - high
     - M of 48 cycles after the release of a half at one bin per point,
       falling back to 16, in the floor and the unload value, and checks
       voided for six cycles after such a release.
     - onebin run, every-frame case with R1 and R2 at 64 points and four
       bins per point; the sweep
   * - S5
     - None found for the settings in the cycle after ``ENABLE`` falls: a
       configuration reset clears ``ENABLE`` and the fields at one edge, and
       the grant of that cycle takes those of the cycle before.
     - none
     - none
     - reset_cfg run, grant_reset and slack_reset sweeps
