run,date,commit,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilization_pct,note
r01,2026-12-19,uncommitted,placement,0.30,0.00,0.43,0.099,,486991,46.8,first RTL; units kept in synthesis; outline 2877.76 x 2056.32 um derived; equivalence inconclusive
r02,2026-12-20,uncommitted,synthesis,,,,,,,,equivalence study: kept-units netlist inconclusive after 2 min; flat netlist equivalent in 25 s
r03,2026-12-20,uncommitted,placement,0.12,0.00,0.23,0.099,,509551,46.8,flat synthesis; outline 2888.80 x 2064.48 um; placed netlist with scan equivalent to the RTL; all flow checks pass
r04,2026-12-20,uncommitted,placement,0.72,0.00,0.46,0.099,,520892,46.9,RTL of the hand-off; outline 2893.86 x 2067.20 um; 53 lockup latches; equivalent; clean CI run 3 min 35 s
r05,2026-12-20,uncommitted,route,0.79,0.00,0.09,0,0,627199,49,first tree and route from r04's placement; 4 trunk and 2 H-tree stages of up to 650 um; slack passed; 3 limit items and 1 clock item failed (scan_en slew; no port buffers; fft port skew 0.546 ns)
r06,2026-12-20,uncommitted,route,0.53,0.00,0.11,0,0,616197,48,rebuilt from the floorplan with SRAM LEF antenna areas; port buffers; 3 trunk stages of up to 850 um; clocks and antenna passed; one hold buffer net over slew and load; router timing
r07,2026-12-20,uncommitted,route,0.55,0.00,0.11,0,0,616325,48,slew repair again after hold repair; sign-off limits check mixed with r08's DEF and not counted; router timing
r08,2026-12-20,uncommitted,route,0.53,0.00,0.12,0,0,614620,48,pad buffers ahead of early clock gates and 24 registers a leaf; clk skew at ss 0.926 ns by script; 13 pins over slew at the pad inputs; router timing
r09,2026-12-20,uncommitted,route,0.50,0.00,0.09,0,0,616597,48,twin last trunk buffer for the gates; limits and slack passed; port skew 0.678 ns at ss (2 fft SRAM registers); clk insertion 4.726 ns and skew 0.886 ns at ss by script
r10,2026-12-20,uncommitted,eco,0.50,0.00,0.09,0,0,555909,48.4,ECO of 15 early SRAM registers (2 clock buffers each); whole sign-off: 27 passed; crossings (unused shift reset entry) and record failed; mutants open; DRC LVS IR routing antenna passed
r11,2026-12-20,uncommitted,signoff,0.50,0.00,0.09,0,0,555909,48.4,whole sign-off of r10 with the shift reset crossing entry removed; SIGNOFF OPEN (28 passed; mutants open at 24 of 30); runs/signoff.csv recorded
r12,2026-12-20,ab70fa4,signoff,0.51,0.00,0.09,0,0,555909,48.4,placement repair without the router-only option; rebuilt to GDS; whole sign-off PASS (29 checks); own clock script fails at ss (4.73 ns insertion and 0.89 ns skew)
r13,2026-12-20,c00b9c1,clock check,,,,,,,,clock script over every sink on the r12 layout: clk 4.740 ns insertion and 0.899 ns skew at ss (fail); tt and ff pass
r14,2026-12-20,09ccf93,placement,0.24,0.00,0.23,,,,48,scan chains ordered by clock: 59 lockup latches down to 3; chains 991 to 992 flops
r15,2026-12-20,uncommitted,clock tree,,,,,,,,structures weighed on placed wires: tool tree from the port 4.95 ns; own tree with gate copies 3.49 ns but the equivalence check gives no answer on the copies
r16,2026-12-20,c38172c,eco,0.29,0.00,0.12,0,0,,,own clock tree routed and balanced on extracted wires: clk 3.15 to 3.50 ns and cfg_clk 3.21 to 3.54 ns at ss; slack limits and clocks of the sign-off pass
r17,2026-12-20,b872aa1,function,,,,,,,,second mutant pass: deadline_r2 segment kills control mutant 90; 26 of 30 and 19 of 20; five survivors listed
r18,2026-12-20,60d05b3,signoff,0.31,0.00,0.14,0,0,573070,,release run from a clean clone: 29 checks passed and record failed on the moved figures; own checks and clock script pass; hand-off passed
r19,2026-12-20,3ddf1fa,release,0.31,0.00,0.14,0,0,573070,,release 1.0 from a clean clone: SIGNOFF PASS (30 checks); own checks and clock script pass at every corner; make handoff passed its three checks
r20,2026-12-20,d42d2d5,function,,,,,,,,third mutant pass: admission estimate specified to the cycle; boundary_r2 segment kills mutant 20; 27 of 30 and 19 of 20; four survivors listed
r21,2026-12-20,a25b9e7,release,0.31,0.00,0.14,0,0,573070,,release 1.1 from a clean clone: SIGNOFF PASS (30 checks); layout identical to r19; own checks and clock script pass; make handoff passed with views at three corners
r22,2026-12-20,7f18d6b,release,0.31,0.00,0.14,0,0,573070,,release 1.1 final run from a clean clone: SIGNOFF PASS (30 checks); mutants 27 of 30 and 20 of 20; layout and views identical to r21; own checks and clock script pass; make handoff passed
r23,2026-12-20,34078a7,function,,,,,,,,fourth mutant pass: unload_r2 segment kills mutant 24 (exact to the cycle); 28 of 30 and 20 of 20; survivors 11 and 12 undecidable by the command's proof
r24,2026-12-20,3988bb8,signoff,0.31,0.00,0.14,0,0,573070,,sign-off from a clean clone with the unload_r2 segment: SIGNOFF PASS (30 checks); mutants 28 of 30 and 20 of 20; layout and hand-off views identical to r22; own checks and clock script pass; make handoff passed
r25,2026-12-20,7e53132,function,,,,,,,,own proof of mutant 11 (engine and scheduler claims proved; two wrong claims refuted); mutant 12 undecided in a two-edge model (consumer side proved)
r26,2026-12-20,7e53132,signoff,0.31,0.00,0.14,0,0,573070,,sign-off from a clean clone with the own mutant proof: SIGNOFF PASS (30 checks); mutants 28 of 30 and 20 of 20; all six own checks pass (mutant 11 proved) and the clock script; layout and hand-off views identical to r24
r27,2026-12-20,ab9fd3d,function,,,,,,,,own proof of mutant 12: two-edge decimator claim proved by k-induction; held sample words, three overlap buffers and the top's structure; five more wrong claims refuted or failed
r28,2026-12-20,b64f1d6,signoff,0.31,0.00,0.14,0,0,573070,,sign-off from a clean clone with the own proof of mutants 11 and 12: SIGNOFF PASS (30 checks); mutants 28 of 30 and 20 of 20; all six own checks pass (both survivors proved, seven wrong claims refuted or failed) and the clock script; layout and hand-off views identical to r26
r29,2026-12-20,d326bc9,layout,0.43,0.00,0.12,,0,541906,,layout runs of release 1.2 (commits 5d99b63 to d326bc9): clock tree by structure with a 0.30 ns balance budget and power recovery; power 134.0 to 128.5 mW; three attempts at the 127.0 mW goal missed it
r30,2026-12-21,d03c447,signoff,0.43,0.00,0.12,0,0,541906,,release attempt from a clean clone: SIGNOFF OPEN (28 passed; power goal open at 128.48 mW); own scan shift check failed on the 210 cfg_clk registers (clock trace limited to 16 cells); make handoff passed
r31,2026-12-21,d14d247,signoff,0.43,0.00,0.12,0,0,541906,,release 1.2 from a clean clone with --record: SIGNOFF OPEN (28 passed; power goal open at 128.48 mW); clock-pin slew 120.5 ps at tt; setup +0.434 ns; 92 delay buffers and 5 repeaters; all six own checks and the clock script pass
r32,2026-12-21,b1fc6ec,layout,0.49,0.00,0.13,,0,533163,,layout runs of release 1.3 (commits 4be085f to b1fc6ec): registers that share an enable behind 342 clock gates of synthesis as leaf drivers; four layouts at 124.32 to 124.92 mW; leaf gates split at 0.8 of their bound; first feed at 300 um; unit gates split at the root; delay buffers 99 to 25
r33,2026-12-21,87d8482,signoff,0.49,0.00,0.13,0,0,533163,,release 1.3 from a clean clone with --record: SIGNOFF PASS (29 passed; nothing pending); power 124.65 mW (goal 127.0); clock-pin slew 117.8 ps at tt; setup +0.486 ns; 25 delay buffers and no repeater; all six own checks and the clock script pass
r34,2026-12-21,bd24118,layout,0.35,0.00,0.09,,0,,,admission ECO on the layout of release 1.3 (commits 1ffd765 to bd24118): six versions of the backpressure rule and eight layout attempts; the last (1781 cells added; 279 removed) was judged on slack; electrical; clocks and frozen only
r35,2026-12-21,21024a3,signoff,0.41,0.00,0.13,0,0,547988,,release 1.4 from a clean clone with --release after a --record run of its own: SIGNOFF PASS for spe and spe_eco; 1732 cells added; 279 removed; none moved or resized; R0 dropped 0 at one in four; power 125.97 mW; clock-pin slew 124.8 ps; attempts 9 to 12 of the ECO (tie cells; quarter stages by room)
r36,2026-12-21,48e9491,signoff,0.40,0.00,0.13,0,0,546804,,release 1.4.1 layout and record (make signoff with --record): the first check of a new candidate mended in the patch; layout attempts 13 to 19 (gates given quarter stages together and centred again after legalization); SIGNOFF PASS for spe and spe_eco; 1618 cells added; 301 removed; clock-pin slew 125.6 ps; mutant 21 caught
r37,2026-12-21,bcf0a28,signoff,0.40,0.00,0.13,0,0,546804,,release 1.4.1 from a clean clone with --release after the --record run r36: SIGNOFF PASS for spe and spe_eco (record compared); 1618 cells added; 301 removed; none moved or resized; R0 dropped 0 at one in four; power 125.85 mW; clock-pin slew 125.6 ps; own checks 8 of 8; hand-off checks pass
r38,2026-12-22,622463c,routing,0.06,0.00,0.50,0,0,,,release 1.5 mends of the schedule and their layout attempts 20 to 29 on the routed layout of 1.3; attempt 28 kept (4485 cells added; 1373 removed; 6 gates beside their stages); the layout stage's setup figure; the others from -0.98 to +0.13 ns
r39,2026-12-22,4b22e37,signoff,0.16,0.00,0.13,0,0,560611,48.4,release 1.5 record (make signoff with --record): SIGNOFF PASS for spe; SIGNOFF FAIL for spe_eco on two goals (setup +0.161 against 0.30; clock-pin slew 142.5 against 130 ps); 4474 cells added; 1373 removed; mutants 26 of 30; own checks 6 of 8 (ihp-check and eco-equiv without an answer)
r40,2026-12-22,3117bbe,signoff-quick,0.00,0.00,0.12,0,,,,quick sign-off runs (slack; electrical; clocks; frozen) after r39: joined leaf clusters (setup +0.389; clock-pin slew 150.5 ps) and a leaf load bound with a new quarter stage (setup +0.003; 120.4 ps); not signed off
r41,2026-12-22,8aa0c8c,signoff,0.38,0.00,0.10,0,0,559201,48.4,release 1.5.1 record (make signoff with --record) on layout r41d: SIGNOFF PASS for spe; every check and goal of spe_eco passes (setup +0.378; clock-pin slew 126.1 ps) and its FAIL is the two pending rows of release 1.5 that the command asks to remove; 4348 cells added; 1373 removed; mutants 27 of 30; own checks 8 of 8
r42,2026-12-22,f660c8d,signoff,0.38,0.00,0.10,0,0,559201,48.4,release 1.5.1 from a clean clone with --release after the --record run r41: SIGNOFF PASS for spe and spe_eco (record compared); DEF of the ECO equal to r41's; 4348 cells added; 1373 removed; none moved or resized; power 126.29 mW; clock-pin slew 126.1 ps; own checks 8 of 8; hand-off checks pass
r43,2026-12-24,5612bfd,signoff,0.34,0.00,0.06,0,0,560945,48.4,release 1.5.2 record (make signoff with --record) on layout r43h: SIGNOFF PASS for spe and spe_eco; clock nets of the start layout timed on the sign-off's parasitics (9 repeaters; 78 delay buffers); no clock pin over 0.23 ns at ss on either layout (worst 0.2214 and 0.2217 ns); setup +0.337; clock-pin slew 119.5 ps; 126.58 mW; 4391 cells added; 1373 removed; own checks 8 of 8
r44,2026-12-24,a217f79,signoff,0.34,0.00,0.06,0,0,560945,48.4,release 1.5.2 from a clean clone with --release after the --record run r43: SIGNOFF PASS for spe and spe_eco (record compared); DEF of the ECO equal to r43's; no clock pin over 0.23 ns at ss on either layout; own checks 8 of 8; hand-off checks pass (views within 6; 2 and 1 ps)
