run,stage,rtl_commit,flow_commit,setup_wns_func_ps,setup_wns_capture_ps,setup_tns_ps,hold_wns_ideal_ps,traceback_slack_ps,overflow,drc,area_um2,synth_cells,placed_instances,equivalence,setup_wns_extracted_ss_ps,hold_wns_extracted_ff_ps,signoff_setup_ss_ps,signoff_hold_ff_ps,ir_drop_pct,signoff
1,detailed placement,32cbd8f,uncommitted (first cut of 1ccb14e),48.2,48.2,0.0,-9.1,173.2,0.0995,not routed,17552,44326,50618,inconclusive after 1200 s; not equivalent with the reset job,not routed,not routed,not run,not run,not measured,not run
2,detailed placement,working tree before 882abae (inputs not kept),1ccb14e to 83428b0,41.4,41.4,0.0,-8.4,225.5,not kept,not routed,not kept,45531,not kept,not run,not routed,not routed,not run,not run,not measured,not run
3,detailed placement,882abae,83428b0,52.9,52.9,0.0,-8.8,284.9,0.1000,not routed,17779,45531,52617,equivalent (23 s),not routed,not routed,not run,not run,not measured,not run
4,routed with GDS and views,c6f3597,7ede0a3,not run,not run,0.0,not read,not read,0,0,17830,44722,53475,not run,36.8,8.1,not run,not run,not measured,not run
5,detailed route (1 short left),5236f71,1d7bbea,not run,not run,0.0,not read,not read,0,1,18394,48830,58041,not run,27.3 (global routes),7.2 (global routes),not run,not run,not measured,not run
6,routed with GDS and views,5236f71,376b146,46.1,46.1,0.0,not read,not read,0,0,18361,48830,57468,signoff equiv and rtl passed,35.6,6.5,46.1,1.4,5.30,FAIL (ir; record not written)
7,routed with GDS and views,5236f71,fe2d228 (sign-off configuration 66ec211),46.2,46.2,0.0,not read,not read,0,0 from the router; 29 from the deck (M9.W.5),18361,48830,57489,signoff equiv and rtl passed,37.6,6.4,46.2,2.3,1.86,FAIL (drc)
8,routed with GDS and views,5236f71,7fcef7e,46.2,46.2,0.0,not read,not read,0,0,18361,48830,57489,signoff equiv and rtl passed,37.6,6.4,46.2,1.8,2.19,PASS (28 passed)
9,routed with GDS and views,5236f71,dcc1944,37.8,37.8,0.0,not read,not read,0,0,18429,48830,58152,signoff equiv and rtl passed,29.3,9.3,37.8,9.4,2.16,PASS (27 passed; lock not applicable in that folder; record written)
10,routed with GDS and views,5236f71,1b04f59,37.8,37.8,0.0,not read,not read,0,0,18429,48830,58152,signoff equiv and rtl passed,29.3,9.3,37.8,9.4,2.16,PASS (29 passed with lock and record)
11,routed with GDS,5236f71,04fc10e,48.7,48.7,0.0,not read,not read,0,0,18390,48830,not kept,not run,42.8,6.8,48.7,5.3,not measured,slack electrical and clocks passed (hold +5.3 ps); whole sign-off not run
12,routed with GDS,5236f71,30e4d9a,51.7,51.7,0.0,not read,not read,0,0,18408,48830,58078,not run,39.5,11.8,51.7,11.9,not measured,slack and electrical passed; whole sign-off in run 13
13,routed with GDS and views,5236f71,30e4d9a,51.7,51.7,0.0,not read,not read,0,0,18408,48830,58078,signoff equiv and rtl passed,39.5,11.8,51.7,11.9,2.19,PASS (28 passed; record written)
14,routed with GDS,5236f71,69fda32,29.7,29.7,0.0,not read,not read,0,0,18490,48830,58518,not run,21.2,12.4,29.7,7.1,not measured,"slack, electrical, placement and routing passed (setup +29.7 ps, hold +7.1 ps); whole sign-off not run"
15,routed with GDS,5236f71,433ddba,38.8,38.8,0.0,not read,not read,0,0,18459,48830,not read,not run,28.9,14.0,38.8,13.2,1.74,"slack, electrical, clocks, power and ir passed (setup +38.8 ps, hold +13.2 ps, 76.1 mW at the peak window); whole sign-off not run"
16,routed with GDS,5236f71,f48b53c,39.5,39.5,0.0,not read,not read,0,0,18524,48830,not read,not run,not kept,not kept,39.5,13.1,not measured,"slack and electrical passed (setup +39.5 ps, hold +13.1 ps); no miss at the SRAM budget"
17,routed with GDS,5236f71,4e02303,37.6,37.6,0.0,not read,not read,0,0,18430,48830,not read,not run,27.3,11.0,37.6,8.7,not measured,"slack, electrical and clocks passed (setup +37.6 ps, hold +8.7 ps)"
18,routed with GDS,5236f71,ad2f0fb,not run,not run,not run,not read,not read,0,0,18414,48830,not read,not run,27.4,10.7,not run,not run,not measured,not run
19,routed with GDS,5236f71,8a0149c,39.6,39.6,0.0,not read,not read,0,0,18361,48830,not read,not run,30.7,10.0,39.6,7.1,1.74,"slack, electrical, clocks, power and ir passed (setup +39.6 ps, hold +7.1 ps, 76.0 mW); no miss at the SRAM budget"
20,routed with GDS,5236f71,8a0149c,39.6,39.6,0.0,not read,not read,0,0,18361,48830,not read,signoff equiv and rtl passed,30.7,10.0,39.6,7.1,1.74,"PASS (29 passed, faults and goals included; record written); clean clone, 817 s"
21,release 1.0 (make signoff and --release),5236f71,85a366d,39.6,39.6,0.0,not read,not read,0,0,18361,48830,not read,signoff equiv and rtl passed,30.7,10.0,39.6,7.1,1.74,"PASS (30 passed, record included) in make signoff and again with --release; netlist checks, delays, SRAM margin, views and bad inputs passed"
22,scan patterns on the routed netlist (layout rebuilt with release 1.0's flow; same GDS),5236f71,85a366d (layout) and the generator of this record,not run,not run,not run,not read,not read,0,0,18361,48830,not read,not run,not run,not run,not run,not run,not measured,"not run; stuck-at test coverage 93.97%, transition 78.60%, 6732 patterns with no mismatch, 300 grader claims confirmed"
23,release 1.1 (make signoff and --release),5236f71,cf6a181,39.6,39.6,0.0,not read,not read,0,0,18361,48830,not read,signoff equiv and rtl passed,30.7,10.0,39.6,7.1,1.74,"PASS (29 passed in make signoff, lock not applicable in that clone; 30 passed with --release); views as release 1.0; scan patterns, delays sample, STIL and grader cross-check passed; clean clone, 4345 s"
24,grader cross-check of transition claims and the spread of pattern runs with delays (release 1.1 netlist and patterns),5236f71,cf6a181 (layout) and this record's scripts,not run,not run,not run,not read,not read,not read,not read,not read,not read,not read,not run,not run,not run,not run,not run,not measured,"not run; 150 transition claims confirmed (100 DT and 50 others) in 2813 s on 3 jobs; the skipped-launch bad input failed with 17 of 20 transition disagreements; spread of 1+17+17 patterns passed without delays, SDF runs not made"
25,TAP patterns on the routed netlist (release 1.1 layout),5236f71,cf6a181 (layout) and the generator of this record,not run,not run,not run,not read,not read,0,0,18361,48830,not read,not run,not run,not run,not run,not run,not measured,"not run; stuck-at test coverage 94.31% with 7 TAP patterns (1367 TAP faults detected, 13 left), 6864 patterns with no mismatch"
26,"scan patterns: transition class AU, lite_clk capture and no call budget (run B, 3 threads)",5236f71,85a366d (layout) and the generator of this record,not run,not run,not run,not read,not read,0,0,18361,48830,not read,not run,not run,not run,not run,not run,not measured,"not run; transition test coverage 76.93% with AU counted (91.86% with AU as UB, release 1.1 75.54%), stuck-at 93.97%, 7822 patterns with no mismatch"
27,"routed with GDS, SRAM test points (release 1.2 layout) and patterns on it",a78ad58,a16d8a1,31.2,31.2,0.0,not read,not read,0,0,18584,50613,56922,eq and eq-release (release 1.0's RTL) equivalent,22.8,15.9,31.2,7.8,1.75,"PASS (29 passed, faults and goals included; record written); stuck-at test coverage 97.50%, transition 89.18%, 10291 patterns with no mismatch"
28,release 1.2 (make signoff and --release),a78ad58,fccb54e (built) and 5825bfd (release),31.2,31.2,0.0,not read,not read,0,0,18584,50613,56922,eq-release equivalent,22.8,15.9,31.2,7.8,1.75,"PASS (30 passed, lock and record included) in make signoff and with --release; layout and patterns as run 27; grader 300 faults confirmed (new draws); handoff-check failed on shift SS hold (listed); atpg-repeat not run"
29,"routed with GDS, spare cells and IDCODE cells (release 1.3 layout)",1f51283,560bef3,36.0,36.0,0.0,not read,not read,0,0,18688,51008,58043,"eq (RTL, test_mode free) and eq-release (release 1.0's RTL) equivalent",25.9,15.6,36.0,14.1,1.76,"PASS (29 passed, faults and goals included; record written); 60 spare groups, 840 logic spares (1.54%); IDCODE bit trial moved no cell"
30,"hand-off views of release 1.2's database: constraints for each mode and corner, check of every step, spare table",a78ad58,"uncommitted, on a4e63ec",not run,not run,not run,not read,not read,not run,not run,18584,50613,56922,not run,not run,not run,not run,not run,not measured,"not run (layout and constraints unchanged); handoff-check 26 steps passed, every mode and corner within 0.05 ps of sign-off; handoff-check-bad refused every bad view; handoff-manifest 27 views, the repeat equal"
31,"release 1.3, first clean-clone build (make signoff stopped at the pattern bench)",1f51283,344eefc,36.0,36.0,0.0,not read,not read,0,0,18688,51008,58043,eq-release (release 1.0's RTL) equivalent,25.9,15.6,36.0,14.1,1.76,"PASS (30 passed, lock and record included); layout as run 29 byte for byte; stuck-at test coverage 99.51% with the BIST pattern, transition 89.23%, 10580 patterns; pattern bench ran past 300 s; atpg-repeat differed in the report's run times; sram-margin stopped on spare outputs; release not made"
32,release 1.3 first release build (make signoff and --release),1f51283,e9341f2 (stopped at the grader's budget) and 1de9a2e (release build; the commit was not kept),36.0,36.0,0.0,not read,not read,0,0,18688,51008,58043,eq-release (release 1.0's RTL) equivalent,25.9,15.6,36.0,14.1,1.76,"PASS (30 passed, lock and record included) in make signoff and with --release; layout as run 29 byte for byte; grader 335 faults confirmed (30 BIST-detected); patterns with SS and FF delays no mismatch; handoff-check 26 steps passed; atpg-repeat and handoff-manifest equal"
33,release 1.3 rebuilt on a new machine (make signoff and --release),1f51283,3e49e09 (release),36.0,36.0,0.0,not read,not read,0,0,18688,51008,58043,eq-release (release 1.0's RTL) equivalent,25.9,15.6,36.0,14.1,1.76,"PASS (30 passed, lock and record included) in make signoff and with --release; layout as run 29 and all 31 views as run 32 byte for byte; grader 335 faults confirmed (30 BIST-detected); patterns with SS and FF delays no mismatch; handoff-check 26 steps passed; atpg-repeat and handoff-manifest equal"
34,metal revision 2 on release 1.3's layout (make signoff's steps in a clean clone; sign-off with --record),efbd440,d1b75b1 (build) and c04b4a5 (record),36.0,36.0,0.0,not read,not read,0,0,18688,50619,58043,eq-release (release 1.4's RTL) and eq-revision (release 1.3's RTL with the changed points cut) equivalent; sign-off equiv leaves 6 registers undecided,25.9,15.6,36.0,14.1,1.76,"OPEN (29 passed, equiv open as a tool row); frozen 0 cells changed, 21 nets rerouted; base GDS as run 33; patterns, grader (335), netlist checks with and without delays, handoff-check and manifest, atpg-repeat and every bad input passed"
35,metal revision 2 on release 1.3's layout (make signoff in one go in a clean clone; --release beside),efbd440,de50c85,36.0,36.0,0.0,not read,not read,0,0,18688,50619,58043,eq-release (release 1.4's RTL) and eq-revision equivalent; sign-off equiv leaves 6 registers undecided (7 with release 1.3's choices and 32 with a synthesis of only the easiest rewrites; none with release 1.3's own synthesis),25.9,15.6,36.0,14.1,1.76,"OPEN in make signoff (30 passed, record included, equiv open as a tool row) and FAIL with --release (equiv alone); make signoff exit 0 in 10,921 s; layout as run 34 byte for byte; grader 335 confirmed; handoff-check 26 steps; 28 views and 4 test views equal in their second builds; id-bit-trials all 15 bits routed with no cell moved"
36,metal revision 2 on release 1.3's layout on a new machine (make signoff in one go in a clean clone; --release beside),efbd440,4b77a45,36.0,36.0,0.0,not read,not read,0,0,18688,50619,58043,eq-release (release 1.4's RTL) and eq-revision equivalent; sign-off equiv tried again leaves the same 6 registers undecided,25.9,15.6,36.0,14.1,1.76,"OPEN in make signoff (30 passed, record included, equiv open as a tool row) and FAIL with --release (equiv alone); make signoff exit 0 in 12,327 s; layout and all 32 views as run 35 byte for byte; grader 335 confirmed; handoff-check 26 steps; atpg-repeat equal; bench with the merged lite read tasks passed with the same figures and survivors"
37,"release 1.4 laid out anew from the mended RTL (make layout, then the steps of make signoff side by side)",91dfdec,91dfdec,29.5,29.5,0.0,not read,not read,0,0,18872,52034,60041,eq-release (release 1.4's RTL) equivalent; sign-off equiv and rtl passed,20.3,15.4,29.5,12.7,1.76,"PASS (29 passed, record written); patterns, grader (335), netlist checks with and without delays, SRAM margin, handoff-check and the IDCODE bit trial passed; two bad inputs failed in signoff-bad and were changed (eq-release-bad, grader skipped launch)"
