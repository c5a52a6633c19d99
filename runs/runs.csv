run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
r01_first_synthesis,synthesis,,,,,,8860,70299,"KES_PE 46; area without SRAMs; 63,567 cells without buffers and ties"
r02_placement_scan_enable,detailed placement,-1881,-10810378,not measured,not kept,not routed,15378,,"scan_en unbuffered: no port buffers before repair_design"
r02_placement_scan_enable,detailed placement,-1941,-10914593,not measured,not kept,not routed,15372,,"scan_en bounded as a pclk to clk crossing; same database re-timed with constraints/flow.sdc: +10.7 ps, TNS 0"
r07_placement,detailed placement,+12.3,0,not measured,0.062,not routed,15376,,"KES_PE 46; CI checks failed on supplies of repair buffers and on cells in the keep-out at global placement"
r07_placement,detailed placement,+18.3,0,not measured,0.113,not routed,14615,64170,"KES_PE 31; cells at synthesis; all checks pass; early sign-off PARTIAL with 5 of 5 groups passed"
r08_power_grid,detailed placement,+18.3,0,not measured,0.113,not routed,14615,64170,"drop estimate at activity 0.2, macro M5 at 1.08 um: 1.74% worst at the solver clock gate before the tree, 0.87% at record C"
r08_power_grid,detailed placement,+18.3,0,not measured,0.188,not routed,14615,64170,"M7 straps at 10.8 um: 1.63% at the solver clock gate, 0.34% elsewhere, record C 0.31%"
