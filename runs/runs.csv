run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
r01_first_synthesis,synthesis,,,,,,8860,70299,"KES_PE 46; area without SRAMs; 63,567 cells without buffers and ties"
r02_placement_scan_enable,detailed placement,-1881,-10810378,not measured,not kept,not routed,15378,,"scan_en unbuffered: no port buffers before repair_design"
r02_placement_scan_enable,detailed placement,-1941,-10914593,not measured,not kept,not routed,15372,,"scan_en bounded as a pclk to clk crossing; same database re-timed with constraints/flow.sdc: +10.7 ps, TNS 0"
r07_placement,detailed placement,+12.3,0,not measured,0.062,not routed,15376,,"KES_PE 46; CI checks failed on supplies of repair buffers and on cells in the keep-out at global placement"
r07_placement,detailed placement,+18.3,0,not measured,0.113,not routed,14615,64170,"KES_PE 31; cells at synthesis; all checks pass; early sign-off PARTIAL with 5 of 5 groups passed"
r08_power_grid,detailed placement,+18.3,0,not measured,0.113,not routed,14615,64170,"drop estimate at activity 0.2, macro M5 at 1.08 um: 1.74% worst at the solver clock gate before the tree, 0.87% at record C"
r08_power_grid,detailed placement,+18.3,0,not measured,0.188,not routed,14615,64170,"M7 straps at 10.8 um: 1.63% at the solver clock gate, 0.34% elsewhere, record C 0.31%"
r04_clock_tree,clock tree,+11.9,0,+9.9,not routed,not routed,15003,,"KES_PE 31; gates up the tree, port buffers; SS insertion mean 244 ps, latest 285 ps, skew 56 ps (placement parasitics); 2,638 hold buffers"
r05_first_routing,detailed route,+9.9,0,-2.1,0,0,15753,,"KES_PE 46; flow constraints, extracted; reference register picked before parasitics in every stage"
r05_first_routing,ECO,+9.7,0,+5.2,0,0,15754,,"KES_PE 46; 13 hold buffers at record C, 26 nets rerouted, 0 violations"
r06_routed_signoff,global route,+10.7,0,+14.9,0,not routed,15083,,"KES_PE 31; 1,081 hold buffers; estimated from global routes"
r06_routed_signoff,sign-off,+7.0,0,+0.8,0,0,15083,66329,"ECO found nothing; SS insertion mean 232 ps, skew 44 ps; sign-off FAIL on unread inputs and the missing record row only"
r10_routed_denser_grid,global route,+10.4,0,+8.6,0,not routed,15082,,"grid of r08; 1,073 hold buffers; a first try at a 20 ps hold margin took 3,420 and was stopped"
r10_routed_denser_grid,sign-off,+17.5,0,+1.6,0,0,15082,66319,"timing, layout and decks only, all pass; drop 0.60%; SS insertion mean 229 ps, skew 45 ps"
r11_handoff_views,views,+17.5,0,+1.6,0,0,15082,66319,"r10 layout; models agree within 6 ps on inputs and late outputs, early outputs up to 33.8 ps off; chain hop +366.6 ps setup at SS, +130.6 ps hold at FF"
r12_clean_signoff,sign-off,+17.5,0,+1.6,0,0,15082,66319,"make signoff from a clean clone of b4ef1c1: SIGNOFF PASS (29 checks) and every own check; databases identical to r10"
r13_clean_signoff_handoff,sign-off,+16.5,0,+7.8,0,0,15082,66325,"make signoff from a clean clone of 3a1df89: SIGNOFF PASS, own checks pass but views_timing (early outputs up to 33.9 ps); ECO 6 hold buffers; hop +366.5/+130.6 ps"
r14_early_views,sign-off,+16.5,0,+7.8,0,0,15082,66325,"r13 checkout brought to 660f223: views, sign-off and checks rerun; SIGNOFF PASS and every own check; views within 4.5 ps at every port; hop +366.5 ps SS setup, +119.0 ps FF hold"
r15_fresh_signoff,sign-off,+16.5,0,+7.8,0,0,15082,66325,"make signoff from a fresh clone of a3c023a, 100 min: SIGNOFF PASS and every own check (views within 4.5 ps, hop met); layout identical to r13 and r14"
r16_release,sign-off,+16.5,0,+7.8,0,0,15082,66325,"release 1.0: make signoff from a fresh clone of 3fc5013, 125 min: SIGNOFF PASS with the die-area goal (27,975 um2) and every own check; layout identical to r15; lock compared in a second run in place"
r17_image_freeze_eco,sign-off,+13.4,0,+7.8,0,0,15090,66414,"image-freeze ECO on the 1.0 database: 89 cells added, none moved, 242 nets rerouted; whole sign-off of the ECO SIGNOFF PASS (30 checks) with the patch of 261ce8b, and every own check passes with sign-off's parasitics"
r18_release,sign-off,+13.4,0,+7.8,0,0,15090,66414,"release 1.1: make signoff from a fresh clone of 53b9287, 179 min: 1.0 rebuilt byte for byte as r16 and SIGNOFF PASS (29 checks), the ECO byte for byte as r17 and SIGNOFF PASS (30 checks); every own check passes on both"
r19_power_recovery,sign-off,+15.1,0,+5.5,0,0,15164,66943,"release 1.2 in the working build (scripts of 4365f08): first route of the gated RTL with sized leaves; sign-off 28 passed, electrical failed (3 pins of one net 0.5 ps over 320 ps at FF) and record had no row; power 40.6 mW in the replay window against 47.7 mW for 1.0"
r20_release_1_2,sign-off,+15.6,0,+6.0,0,0,15061,66947,"release 1.2: make signoff THREADS=8 from a fresh clone of 2ebcc96, 282 min: 1.0 and 1.1 databases byte for byte as r18, 1.2 as the working build of r19 after the port buffers; SIGNOFF PASS (30 checks, lock and record included), every own check passes; power 40.6 mW in the replay window (1.0: 47.7); area here is cells and macros from sign-off placement"
r21_speed_grade,detailed route,-13.2,-101.3,+3.8,0,0,15423,65714,"release 1.3 in the working build (scripts of c716480): 1.2 profile at 800 ps 333 failing (-73.3 ps); 1.3 routed clean with 18 chain-input endpoints short (profile with the flow extraction), every other path met; routed ECO stopped with DRT-1231 on an untouched SE pin; area is the flow design area, cells at synthesis with buffers"
r22_monitor_keepout,sign-off,+15.6,0,+6.0,0,0,15061,66947,"1.0, 1.1 and 1.2 built again from the committed files (scripts of 69dbeaf) with the views script that leaves the monitor keep-out open in the abstract: no cell and no M1 to M4 shape in the box of any routed database; SIGNOFF PASS for 1.0 (29), 1.1 (30) and 1.2 (30) with the figures of r16, r18 and r20, and every own check passes, the keep-out and abstract checks included; figures are 1.2's"
r23_routed_eco_sessions,sign-off,-18.0,-198.8,+6.6,0,0,15321,69287,"release 1.3 in the working build (scripts of 82f3542): routed ECO in sessions of its own, session 1 stopped on DRT-1231 at u_chien.g_locator[10].term[3]/SE, session 2 routed with 0 violations after destroying net354's wires; SIGNOFF FAIL: setup at SS -18.0 ps on 23 chain-register inputs from chain_in_valid, the eye run (open) fails gatesim and stops coverage and mutants; power 45.4 mW in the 1.3 window; every own check passes; area is cells and macros from sign-off placement"
r24_fresh_clone_signoff,sign-off,-18.0,-198.8,+6.6,0,0,15321,69287,"make signoff-1.0, -1.1, -1.3 and -1.2 one by one in a fresh clone of 97842e0 from an empty build folder: 1.0 SIGNOFF PASS (29) and 1.1 PASS (30), final databases byte for byte as r23; 1.3 SIGNOFF OPEN (25 passed, its misses each a row of signoff/pending), routed ECO stopped once on DRT-1231 and routed clean after destroying net354; 1.2 SIGNOFF PASS (30) with r20's figures; every make call exited 0; every own check passes on each layout; no stage input changed between the parts; figures are 1.3's"
