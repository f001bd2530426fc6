run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
002,2026-12-20,0ab4f66,placed,0.213,0.000,-0.552,0.099,,1170005,first placement of the synthesized RTL; ideal clocks; worst path is the register read crossing
003,2026-12-20,271eb8b,placed,0.931,0.000,-0.545,0.099,,1169934,revised register port; placed netlist proved equal to its RTL with scan held off
004,2026-12-20,e60d5a3,placed,0.925,0.000,-0.564,0.100,,1169107,global placement kept from the stitching sites; scan links 107 mm from 159 mm
005a,2026-12-20,0b92ea6,routed,1.077,0.000,0.063,,0,1195227,first routed pass; macros clocked from taps 0.34 to 0.49 ns ahead; sign-off slack and clocks and electrical pass
005b,2026-12-20,4afba04,routed,0.779,0.000,0.082,0,0,1130763,frozen outline; SEGMENTS 8 netlist; Metal2 and Metal3 adjustments 0.40 and 0.30 leave no overflow; flow extraction
006,2026-12-20,4afba04,signoff,0.989,0.000,0.088,0,3,1130763,first whole sign-off run; three NW.b1 markers along the south macros; workload bench fails on the RTL
006b,2026-12-20,6fd8650,signoff,1.021,0.000,0.031,0,0,1136489,second whole run; row beside the south macros given up clears NW.b1; power 42.9 mW; IR drop 0.11%
007,2026-12-20,e552a35,routed,1.135,0.000,0.048,3,0,1134239,outline frozen at 53% of the SEGMENTS 8 netlist (1803.36 x 1126.44 um core); sign-off layout and timing checks pass
008,2026-12-20,b98fb48,signoff,1.135,0.000,0.048,3,0,1134243,whole sign-off run at the frozen outline passes (SIGNOFF PASS); power loads 6.7% idle and 56.7% half rate; every project check passes
009,2026-12-20,35330ba,signoff,1.294,0.000,0.072,0,0,1138042,antenna diode at each input pin; whole sign-off run from a clean clone by make signoff passes (SIGNOFF PASS) and every project check passes
010,2026-12-20,a034006,signoff,1.294,0.000,0.072,0,0,1138042,release run from a clean clone (make signoff with --release) passes; every recorded figure matches run 009
011,2026-12-20,4983c1a,signoff,1.294,0.000,0.072,0,0,1138042,outline goal in the limits and supplies fed at the chip-grid crossings; whole sign-off run from a clean clone passes (SIGNOFF PASS) and all seven project checks pass; IR 0.064% against a 1.0% share
012,2026-12-21,7598284,signoff,0.962,0.000,0.061,0,0,1138026,every input diode back on its pin net after repair; whole sign-off run from a clean clone passes (SIGNOFF PASS) and all eight project checks pass with the hand-off check; figures recorded
013,2026-12-21,09325e1,signoff,0.962,0.000,0.061,0,0,1138026,release 1.0: release run from a clean clone (make signoff with --release and make handoff) passes (SIGNOFF PASS); all 21 recorded figures match run 012; all eight project checks pass
014,2026-12-21,0785541,signoff,0.722,0.000,0.041,0,0,1140334,release 1.1: LOAD_COUNT by ECO on the rebuilt 1.0 database (281 cells added, 140 removed, 0 moved); whole sign-off of the 1.1 configuration from a clean clone passes (SIGNOFF PASS) with frozen and goals; all nine project checks pass; figures recorded
015,2026-12-21,7fe6fd9,signoff,0.722,0.000,0.041,0,0,1140334,release 1.1: release run from a clean clone (make signoff with --release) passes (SIGNOFF PASS); all 21 recorded figures match run 014; all nine project checks pass; layout and views equal to run 014's
016,2026-12-21,f863de6,signoff,0.962,0.000,0.061,0,0,1138026,release 1.0 configuration on the 1.0 database after release 1.1 (make signoff-1.0 in the working tree): SIGNOFF PASS with the lock; all 21 recorded figures match run 012; all nine project checks pass
017,2026-12-21,f78d2a6,signoff,0.714,0.000,0.041,0,0,1151830,release 1.2: 36 spare islands (720 cells) on the rebuilt 1.1 database; whole sign-off of the 1.2 configuration from a clean clone passes (SIGNOFF PASS) with frozen and goals (684 counted as added, 0 moved, removed or resized); 12 of 13 project checks pass, the hand-off check failing on the unconnected spare outputs in the SPEF item; figures recorded
018,2026-12-21,8f98ee7,signoff,0.714,0.000,0.041,0,0,1151830,release 1.2: release run from a clean clone (make signoff with --release) passes (SIGNOFF PASS); all 21 recorded figures match run 017; all 13 project checks pass; 1.0 and 1.1 DEFs rebuilt byte for byte; layout and views equal to run 017's
019,2026-12-21,f77ddcf,signoff,0.722,0.000,0.041,0,0,1140334,release 1.1 configuration on the 1.1 database after release 1.2 (make signoff-1.1 in the working tree): SIGNOFF PASS with the lock; all 21 recorded figures match run 014; all nine project checks pass
020,2026-12-21,801a50f,signoff,0.713,0.000,0.041,0,0,1151830,release 1.3: FRAME_LONG (STATUS bit 6) wired from 8 spares of release 1.2 in the metal and via layers alone on the rebuilt 1.2 database; whole sign-off of the 1.3 configuration from a clean clone passes (SIGNOFF PASS) with frozen (base layers; TopVia2 and TopMetal2) and goals (0 added, removed, moved or resized; 30 nets rerouted, each accounted); control mutants 20 of 20; 16 of 17 project checks pass, the spare check failing the 200 um rule for free spares of five kinds; figures recorded
021,2026-12-21,052ac5d,signoff,0.713,0.000,0.041,0,0,1151830,release 1.3: release run from a clean clone (make signoff with --release) passes (SIGNOFF PASS, lock passed); all 21 recorded figures match run 020; 1.0 1.1 and 1.2 DEFs rebuilt byte for byte; layout and views equal to run 020; 18 of 19 project checks pass (frame-long-mutants 11 of 11), the spare check failing the 200 um rule for free spares of five kinds
022,2026-12-21,3701c42,signoff,0.714,0.000,0.041,0,0,1151830,release 1.2 configuration on the 1.2 database after release 1.3 (make signoff-1.2 in the working tree): SIGNOFF PASS with the lock; all 21 recorded figures match run 017; control mutant pending still survives in the 1.2 bench (19 of 20); all 13 project checks pass
023,2026-12-21,3894cb2,signoff,0.713,0.000,0.041,0,0,1151830,release bars on the tree after release 1.3 (pending list with one row of the project own; make signoff with --release from a clean clone): SIGNOFF PASS; all 21 recorded figures match run 020; layout and views equal to runs 020 and 021; 18 of 19 project checks pass, the spare check failing as before
024,2026-12-21,25d9d98,signoff,-0.572,-52.714,0.041,,,1151830,release 1.3 layout timed at 7.142 ns with the 140 MHz grade's limits and constraints (--only slack): filter -0.572 (150 endpoints); reset recovery -0.370; decode -0.362; encode -0.335; crossing -0.287 against 7.0 ns; SRAM read -0.286; one macro enable -0.059; ports and hold positive
025,2026-12-21,c810299,routed,0.332,0.000,0.069,0,0,1164836,first layouts of release 2.0: synthesis at 7.142 ns and a 0.85 ns macro clock lead meet the clock on the first layout; tap rule after a fanout of 9; scan_en budget 3.5 ns tried and kept out; spare islands before the tree; pins from the release 1.3 table; sign-off slack electrical and clocks pass
026,2026-12-21,2de8172,signoff,0.332,0.000,0.069,0,0,1164836,release 2.0 at 140 MHz: whole sign-off of signoff/spr_140.toml from a clean clone passes (SIGNOFF PASS) with every goal (61.62 Hz at 1440x3120); 1.0 to 1.3 DEFs rebuilt byte for byte; 17 of 17 project checks pass including the pin check against 1.3 and the spare check with each island removed; figures recorded
027,2026-12-21,f964bc3,signoff,0.332,0.000,0.069,0,0,1164836,release 2.0: release run from a clean clone (make signoff with --release) passes (SIGNOFF PASS, lock passed); all 22 recorded figures match run 026; layout and views equal to run 026 but the GDS date stamps; 1.0 to 1.3 DEFs rebuilt byte for byte; 17 of 17 project checks pass
028,2026-12-21,2776307,signoff,0.713,0.000,0.041,0,0,1151830,release 1.3 configuration after release 2.0 through make signoff-1.3 in the working tree: SIGNOFF PASS with the lock; all 21 recorded figures match run 020; 18 of 19 project checks pass, the spare check failing the 200 um rule for free spares as in runs 020 021 and 023
029,2026-12-21,8622027,routed,0.075,0.000,0.061,2,0,1164770,first rounds of the release 3.0 outline trials: the 2.0 spare plan finds no room at 69% (islands now packed over cells and legalised); sign-off's shift-mode reset bypass limits the goal (+0.205) and two-row (+0.075) outlines (flow now leaves scan_mode free); two-row global route 2 edges over (improve_placement)
030,2026-12-21,78a0d0c,routed,0.346,0.000,0.086,0,0,1161461,outline trial at the die-area goal 1636.32 x 1024.38 (80.0%): 71.7% utilisation; no overflow or marker; sign-off slack filter +0.346 and hold +0.086; not chosen
031,2026-12-21,78a0d0c,routed,0.322,0.000,0.063,0,0,1163709,outline trial at the two-row band limit 1608.48 x 1005.48 (77.2%): 74.5% utilisation; no overflow or marker; sign-off slack filter +0.322 and hold +0.063; chosen for release 3.0 (same DEF)
032,2026-12-21,78a0d0c,routed,0.154,0.000,0.042,1,0,1162127,outline trial with a 585 um band 1584.48 x 990.36 (74.9%): 76.8% utilisation; one edge over at global route; no marker; sign-off +0.154 and +0.042 (hold below the 0.05 ns margin); its west column cannot hold the 2.0 pins in order and its band is below 600 um; rejected
033,2026-12-21,78a0d0c,routed,0.398,0.000,0.069,0,0,1185338,ceiling trials with islands for four in reach: two-row outline at 75.9% with no overflow or marker signs off +0.398 and +0.069; goal outline at 72.9% with one edge over; utilisation ceiling of release 3.0 set at 75.9%
034,2026-12-21,dc3ee74,signoff,0.372,0.000,0.085,0,0,1164770,first whole sign-off of release 3.0 in the working tree with clocked spare flip-flops: 28 checks pass (DRC with extra rules); power_mw 66.967 fails its goal of 65.905 and full-load cell power is 47.291 mW against 46.228; spare flip-flops held unclocked after it (45.515 mW)
035,2026-12-21,2b62837,signoff,0.335,0.000,0.067,0,0,1163709,first clean-clone make signoff of release 3.0 with --record: SIGNOFF PASS (28 checks; power 65.191 mW against 65.905) but the hand-off check failed on 64 tie-high nets without a load and so without parasitics; 20 of 21 project checks pass; figures not kept
036,2026-12-21,78a0d0c,signoff,0.322,0.000,0.063,0,0,1163709,release 3.0 on 1608.48 x 1005.48 (1617294 um2; 77.2% of 2.0): whole sign-off of signoff/spr_compact.toml from a clean clone passes (SIGNOFF PASS) with every goal (power 65.188 mW against 65.905); 1.0 to 2.0 DEFs rebuilt byte for byte; 21 of 21 project checks pass; figures recorded
037,2026-12-21,2a608ae,signoff,0.322,0.000,0.063,0,0,1163709,release 3.0: release run from a clean clone beside the lock (make signoff with --release) passes (SIGNOFF PASS, lock passed); all 22 recorded figures match run 036; layout and views equal to run 036 but the GDS date stamps; 1.0 to 2.0 DEFs rebuilt byte for byte; 21 of 21 project checks pass
038,2026-12-22,2a608ae,signoff,0.332,0.000,0.069,0,0,1164836,release 2.0 configuration after release 3.0 through make signoff-2.0 in the working tree: SIGNOFF PASS with the lock; all 22 recorded figures match run 026; 17 of 17 project checks pass
039,2026-12-22,372f58a,routed,0.233,0.000,0.080,1,0,1526484,release 4.0 outline trial at the die goal 1982.40 x 1239.84 (2457859 um2): 63.9% utilisation; one Metal4 edge over at global route; no marker; sign-off encode +0.233 and hold +0.080; slower than the mid outline because the placer spreads the cells over more room
040,2026-12-22,372f58a,routed,0.467,0.000,0.059,0,0,1530468,release 4.0 outline trial on the mid outline 1881.12 x 1175.58 (2211407 um2; 90.0% of the limit): 71.3% utilisation; no overflow or marker after the macro-tap buffer and density 0.60 with a smaller routing reserve; sign-off filter +0.467 and hold +0.059; chosen for release 4.0 (same DEF)
041,2026-12-22,372f58a,routed,0.155,0.000,0.076,6,0,1521908,release 4.0 outline trial at the 3.0 logic room 1777.92 x 1111.32 (1975837 um2): 79.5% utilisation; six edges over at global route; no marker; sign-off filter and crossing +0.155 and hold +0.076; below the band and column area; rejected
042,2026-12-22,372f58a,routed,0.085,0.000,0.068,1,0,1551125,release 4.0 ceiling trial on the mid outline with islands for four in reach: 72.3% with one edge over and no marker; sign-off +0.085 (below the trial margin) and +0.068; ceiling set at 72.3%; the release placement with release 3.0's routing reserve (mid_stock) leaves one Metal2 edge over and signs off +0.419
043,2026-12-22,1bf23af,signoff,0.467,0.000,0.059,0,0,1530468,first whole sign-off of release 4.0 in the working tree: every check passes but record (no row yet); DRC with extra rules clean; 23 of 25 project checks pass (hand-off scan_out[5] 0.049 ns from sign-off against 0.04; spare taps missing on 10 of 74 islands)
044,2026-12-22,b755715,signoff,0.467,0.000,0.059,0,0,1530468,release 4.0 from a clean clone beside the lock with --record: every sign-off check and goal passes but the planted fault (sign-off cannot aim a fault at its goals; now a project check); figures recorded; 1.0 to 3.0 DEFs rebuilt byte for byte; 23 of 25 project checks pass as in run 043
045,2026-12-22,2d0c793,signoff,0.467,0.000,0.059,0,0,1530468,release 4.0 release run from a clean clone beside the lock (make signoff with --release): SIGNOFF PASS with the lock; all 24 recorded figures match run 044; layout and views equal to run 044; 24 of 26 project checks pass (hand-off scan_out[5] and spare taps fail as listed)
046,2026-12-22,13ffd63,signoff,0.467,0.000,0.059,0,0,1530468,release 4.0 from a clean clone beside the lock with --record after the release run: SIGNOFF PASS (DRC with extra rules; lock passed); figures equal to run 044; 24 of 26 project checks pass (hand-off scan_out[5] and spare taps fail as listed)
047,2026-12-22,add1c5f,handoff,0.467,0.000,0.059,0,0,1530468,release 4.0 hand-off parasitics on the run 046 layout: the flow's extraction keeps the platform's via resistances (a tenth of the LEF's) and the layout tool's engine; the hand-off SPEF is now OpenRCX's extraction of the final DEF (equal to sign-off's but for the header); hand-off check passes (slow scan_out 0.018 ns from sign-off); input ports that reach no cell may lack parasitics
048,2026-12-22,3de1c31,routed,0.283,0.000,0.045,0,0,1525466,release 4.0 spare clock gates on the tree where no ungated sink is within 200 um at placement (15 islands): 74 of 74 islands with a tap; new tree with 0.16 ns less latency leaves the macro lead at 1.00 to 1.10 ns and the SRAM read at +0.283; sign-off power 67.404 mW (was 67.631)
049,2026-12-22,0fd4c95,signoff,0.283,0.000,0.045,0,0,1525466,release 4.0 from a clean clone beside the lock with --record: SIGNOFF PASS (DRC with extra rules; lock passed); figures recorded; all 26 project checks pass; full-load cells 42.657 mW of 42.926; make signoff exits 0
050,2026-12-22,db6c8cb,signoff,0.283,0.000,0.045,0,0,1525466,release 4.0 release run from a clean clone beside the lock (make signoff with --release): SIGNOFF PASS with the lock; all 24 recorded figures match run 049; same DEF; all 26 project checks pass; make signoff exits 0; tagged release-4.0 locally
051,2026-12-22,001bc64,routed,0.147,0.000,0.059,1,0,1547660,release 4.0 ceiling trial again with the release's spare rule (clock gates on the tree) and islands for four in reach: 72.1% with one Metal2 edge over and no marker; sign-off +0.147 (encode) and +0.059; ceiling set at 72.1%; room 22194 um2 (about 1540 cells)
052,2026-12-22,001bc64,placed,-0.540,-99.834,-0.536,,,,release 4.0 placement guide trials (RR-13) at placement with ideal clocks (worst: SRAM read before the macro lead; release -0.525): the filter's first-stage registers held in the band (622) lengthen placed HPWL by 2.9% and cost the filter class 0.16 to 0.25 ns; with the 540 weight settings too the band overflows (filter -1.033 ns); no guide taken
053,2026-12-22,41ed7d0,signoff,0.283,0.000,0.045,0,0,1525466,release 4.0 from a clean clone beside the lock with --record after the two new bench tests: SIGNOFF PASS (DRC with extra rules; lock passed); figures equal to run 049; branches 99.5%; all 26 project checks pass (ceiling 72.1%); make signoff exits 0
054,2026-12-22,2f37f93,signoff,0.283,0.000,0.045,0,0,1525466,release 4.0 release run from a clean clone beside the lock (make signoff with --release) after the two new bench tests: SIGNOFF PASS with the lock; all 24 recorded figures match; same DEF; all 26 project checks pass; make signoff exits 0; tagged release-4.0 locally in place of db6c8cb; CI 21 steps passed on the same commit
055,2026-12-22,057ba39,signoff,0.283,0.000,,,,1525466,"release 4.0 worst-paths picture (finding R-17): sign-off's slack check on the release 4.0 layout (DEF 6d10911b) and make wide-paths-picture; worst class SRAM read +0.283 ns (runs/055-paths-4.0.png)"
056,2026-12-22,55995b1,routed,0.269,0.000,0.082,0,,1538118,release 5.0 lever trials (18 layouts through detailed routing; sign-off power and slack on each): tree sizes, density 0.70 to 0.90, power recovery, priced registers, slack spending and netlists priced by the workload's switching; best that keeps setup syn3_d80_tree4 at 40.449 mW of cells (42.657 in 4.0; goal 39.24) with +0.269 ns; recovery and spending fail setup at sign-off
057,2026-12-22,cfe378c,routed,0.227,0.000,0.077,0,,1544207,"release 5.0 lever trials, rounds five and six (17 routed trials and the ceiling trial, sign-off power and slack on each; six stopped before routing): tree of drive 1 and 2 under roots of drive 4 with setup repair 0.15 ns ahead (t12m15) 39.572 mW of cells with +0.227 ns; ceiling trial 72.8% at density 0.75 with +0.108 ns; macro lead check on every routed trial"
058,2026-12-22,ad5094a,signoff,0.267,0.000,0.066,0,0,1544202,"release 5.0 from a clean clone with --record (DEF a8970dba): SIGNOFF OPEN (cell power goal 39.575 mW, pending); project checks 30 passed, 2 failed (power-loads on the pending figure; hand-off check on the unrouted net of the idle macro clock buffer on the port); record not kept"
059,2026-12-22,ae85fb9,signoff,0.243,0.000,0.070,0,0,1544156,"release 5.0 from a clean clone beside the lock with --record (DEF 7683b006, idle port buffer taken out): SIGNOFF OPEN, 28 passed, cell power goal open at 39.541 mW (7.3% below 4.0, goal 39.24); project checks 31 passed, 1 failed (power-loads on the same pending figure); 1.0 to 4.0 DEFs byte for byte; make signoff exits 2"
060,2026-12-23,1f0f86b,signoff,0.243,0.000,0.070,0,,1544156,"scan_en timed in shift (20 ns on both clocks, crossing bounds from the registers; 15 exceptions) on the 5.0, 4.0, 3.0 and 2.0 layouts with sign-off's timing checks: every SCE pin timed, hold at least +0.151 ns; hand-off views pass but 2.0's fast shift scan_en setup (0.046 ns against 0.04); CI proofs of the 2.0, 3.0 and 5.0 placed netlists with a changed-gate copy each"
061,2026-12-23,ae91ed8,signoff,0.243,0.000,0.070,0,0,1544156,"release 5.0 from a clean clone beside the lock with --record, shift timing of run 060 (DEF 7683b006 as run 059): SIGNOFF OPEN, 28 passed, cell power goal open at 39.541 mW; project checks 33 passed, 1 failed (power-loads on the pending figure); make signoff exits 2"
062,2026-12-23,ae91ed8,signoff,0.322,0.000,0.063,0,0,1163709,"release 3.0 in the clone of run 061 beside the lock with --record, scan_en timed in shift (DEF e3e05cb6 as released): SIGNOFF PASS, 29 passed; 23 of 23 project checks; make signoff-3.0 exits 0"
063,2026-12-23,8abe3c7,signoff,0.322,0.000,0.063,0,0,1163709,"release 3.0 release run from a clean clone beside the lock with --release, scan_en timed in shift: SIGNOFF PASS, 30 passed, record 22 of 22; 23 of 23 project checks; make signoff-3.0 exits 0"
