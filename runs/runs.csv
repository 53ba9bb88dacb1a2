run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,die_area_um2,record
r01,floorplan (failed),,,,,,127751,15904,56178,macro_rows.rst
r02,power grid (failed),,,,,,127751,15904,56178,grid_stacks.rst
r03,global placement,-561.1,-1534257,,,,127751,17455,56178,crossing_pointer.rst
r04,detailed placement,-426.4,-1065077,5.1,,,127188,17642,56178,placement.rst
r05,power grid (failed),,,,,,126568,15883,56178,grid_stacks.rst
r06,global placement,-459.9,-1241258,,,,126568,17455,56178,placement.rst
r07,global placement,-287.8,-219408,,,,128359,17810,56828,scan_ports.rst
r08,detailed placement,-30.8,-1187.6,35.1,,,124140,17655,56828,placement.rst
r09,global placement,-243.8,-22628,,,,128930,18007,57317,placement.rst
r09,detailed placement,0.3,0.0,35.1,,,123326,17724,57317,placement.rst
r10,synthesis (FEC_SYMBOLS 3),,,,,,132712,16857,,fec_symbols.rst
r11,synthesis (FEC_SYMBOLS 4),,,,,,131481,16771,,fec_symbols.rst
r12,global placement (CI rehearsal of 7ce4c70),-185.0,-484962,,,,125871,17474,56340,ci_rehearsal.rst
r13,global placement,-109.3,-55103,,,,125879,17477,56340,placement.rst
r13,detailed placement,-23.7,-896.4,31.9,12,,120516,17334,56340,placement.rst
r14,detailed placement (RTL of 6ac92e9 placed again),-20.9,-424.1,38.1,,,120389,17310,56340,clock_trunk.rst
r14,clock tree and repair at SS and FF,-7.8,-7.8,6.8,,,128580,18240,56340,clock_trunk.rst
r14,global route and repair,-25.5,-586.5,5.3,0,,128979,18275,56340,clock_trunk.rst
r15,detailed placement (frozen RTL),3.9,0,36.8,,,120846,17448,56502,freeze.rst
r15,clock tree and repair at SS and FF,3.3,0,5.1,,,129332,18404,56502,freeze.rst
r15,global route and repair,-13.7,-238.7,8.4,0,,129626,18428,56502,freeze.rst
r15,detailed route (6 Rect Only markers on one M5 trunk net),,,,,6,,,56502,freeze.rst
r15,final views on extracted wires (own OpenRCX),-7.7,-20.9,-5.5,,6,,,56502,freeze.rst
r15,sign-off run of the routed views (FAIL: 10 checks),-7.7,-20.9,-5.5,,6,129626,18428,56502,signoff_r15.rst
r15,ECO on the routed database (own OpenRCX),-3.5,-7.1,-6.0,,0,,,56502,eco_r15.rst
r16,global route and repair (synthesis names, split grid stacks, trunk at own width),-13.3,-368.1,5.8,0,,128857,18371,56502,r16_grt.rst
r16b,detailed route (per-layer global-route adjustments, 24-iteration cap),-13.4,-327.5,4.8,0,0,128947,18378,56502,route_layers.rst
r17,global route and repair (reworked grid, scan-enable trees, split trunk taps, enable inverters moved),-32.6,-967.9,-1.6,0,,129607,18381,56502,r17.rst
r17,detailed route (own OpenRCX parasitics, before any ECO),-9.7,-12.3,-6.8,,0,,,56502,r17.rst
r18,global route and repair (SLVT clock cells),-6.4,-92.8,-2.2,0,,128556,18295,56502,r18.rst
r18,final views after the ECO (own OpenRCX parasitics),7.5,0,5.0,,0,,,56502,r18.rst
r18,sign-off subset on the final views (slack at SS/TT/FF both modes),7.5,0,5.0,,,128632,18301,56502,r18.rst
r21,global route and repair (replacement machine; route stopped in its third iteration),-14.5,-191.2,4.4,0,,128081,18361,56502,r21.rst
r22,whole sign-off run on the final views (SIGNOFF FAIL: slack at SS func by 0.048 ps; clocks; drc),-0.048,-0.048,4.1,0,3,128164,18369,56502,r22.rst
r23,whole sign-off run from an empty build folder (SIGNOFF FAIL: electrical; one scan port buffer at 326.7 ps of slew at SS),7.5,0,4.6,0,0,128714,18426,56502,r23.rst
r24,whole sign-off run from an empty build folder (SIGNOFF FAIL: the ECO route's free round left 128916 nets without wires),64.3,0,-74.1,0,0,127885,18360,56502,r24.rst
r25,ECO onward on r24's routed database (SIGNOFF FAIL: hold at SS -0.49 ps on one scan_in port path),5.7,0,-0.49,0,0,127885,18360,56502,r25.rst
r26,whole sign-off run from an empty build folder (SIGNOFF PASS; make signoff exits 1 on the router's 45.6 GiB against 40 GB),7.3,0,9.75,0,0,128121,18384,56502,r26.rst
r26-release,signoff --release on r26's databases at commit 5bdc88c (SIGNOFF PASS; record 21 of 21),7.3,0,9.75,0,0,128121,18384,56502,r26.rst
r27,tree stage from an empty build folder at commit 0ab564d (stopped: GRT-0116 in the tap balancing's incremental route; synthesis numbered 529 names apart from r26),-5.2,-13.1,33.8,,,120442,17459.5,56502,r27.rst
r28,grt stage from an empty build folder at commit 7114544 (stopped in detailed routing: one trunk group of 1211 sinks set the balance target at 350.4 ps),-26.3,-114.2,-5.4,0,,128588,18408.3,56502,r28.rst
r29,whole sign-off run (stages to placement from r28; SIGNOFF FAIL: hold at FF -8.98 ps on three endpoints after the ECO route),4.99,0,-8.98,0,0,128629,18413,56502,r29.rst
r30,ECO on r29's routed database with placement estimates under the SPEF (stopped: EST-0104 at the ECO's first buffer),,,,,,,,56502,r29.rst
r31,ECO on r29's routed database with placement estimates under the SPEF after the incremental router starts (stopped: design repair put in 5214 buffers on estimates),,,,,,,,56502,r29.rst
h29,hold round on a copy of r29's ECO database (flow extraction after its route: setup +5.0 ps and hold +10.0 ps; no sign-off),5.0,0,10.0,,0,,,56502,eco_hold.rst
r32,whole run from an empty build folder; first hold round (hold only): SIGNOFF FAIL on setup at SS -32.28 ps on four endpoints,-32.28,-107.7,5.23,0,0,,18403,56502,r32.rst
r32,second hold round (setup repair by pin swaps): SIGNOFF FAIL on setup at SS -28.71 ps on the same four endpoints,-28.71,-83.0,5.23,0,0,,18403,56502,r32.rst
h32,hold round on a copy of r32's ECO database with setup repaired by sizing and Vt (flow extraction after its route: setup +6.0 ps and hold +10.0 ps),6.0,0,10.0,,0,,,56502,r32.rst
r32,third hold round (trial h32's result on r32's ECO database): SIGNOFF PASS; project clock report misses insertion at SS (358.6 ps in bqm),6.04,0,4.19,0,0,128600,18403,56502,r32.rst
r33,grt (flow report after repair),-15.3,-157.1,3.0,0,,129108,18435.8,56502,r33.rst
r33,ECO input (routed SPEF at SS and FF; flow extraction),0.5,0,-7.7,,,,,56502,r33.rst
r33,whole run from an empty build folder at 91138a1 (stages to global placement at 4f8ac81 with equal inputs): SIGNOFF PASS; project checks pass but the router's 46.4 GB,7.51,0,8.54,0,0,129629,18476.2,56502,r33.rst
r35,tree stage at 0ebaf49: stopped on EST-0104 in the tap balance; balance target 343.4 ps; 55.67% at the floorplan,,,,,,,18519.4,56502,r37.rst
r37,grt (flow report after repair) at f7f9285,-41.3,-995.7,6.4,0,,,,56502,r37.rst
r37,whole run (synthesis to global placement from r36 at 7e370c3 with equal inputs): SIGNOFF FAIL on setup (-6.19 ps at SS; 2 endpoints) and one M2 routing marker; clock skew 96.8 ps at SS,-6.19,-10.3,9.61,0,1,,,56502,r37.rst
r38,grt (flow report after repair) at cf08e58,-15.4,-1750.5,-4.8,0,,135370,19434.4,58302,r38.rst
r38,whole run (stages at cf08e58; sign-off at 48c71f9): SIGNOFF PASS; clock skew 106.6 ps at SS (own report; missed),5.11,0,5.67,0,0,135798,19467.3,58302,r38.rst
r39,whole run from the ECO stage on r38's routed database (6d578f1; r38's stages to extraction reused): SIGNOFF PASS; clock skew 70.2 ps at SS (own report; met),5.11,0,5.67,0,0,135809,19468.2,58302,r39.rst
