run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
001a,scoter_port,placed,-109.5,-38762,-4.9,,,7578,001-port-placement.rst
001b,scoter_port,placed,49.3,0,-4.3,,,7889,001-port-placement.rst
001c,scoter_port,placed,15.7,0,-4.8,,,7957,001-port-placement.rst
002a,scoter_rtr,global route,-68.0,-759,,213002,,62804,002-top-first-groute.rst
002b,scoter_rtr,global route,-926.1,-652000,,597912,,96665,002-top-first-groute.rst
004a,scoter_rtr,placed,-1289.5,-34862,,,,96751,004-top-pin-plan.rst
004a,scoter_rtr,global route,-914.3,-317339,,380345,,96751,004-top-pin-plan.rst
004b,scoter_rtr,placed,-55.8,-1874,,,,96769,004-top-pin-plan.rst
004b,scoter_rtr,global route,-203.3,-40167,,245005,,96769,004-top-pin-plan.rst
004c,scoter_rtr,placed,34.1,0,,,,92452,004-top-pin-plan.rst
004c,scoter_rtr,global route,-194.4,-35016,,234968,,92452,004-top-pin-plan.rst
004d,scoter_rtr,placed,28.9,0,,,,91819,004-top-pin-plan.rst
004d,scoter_rtr,global route,-226.9,-14771,,84379,,91819,004-top-pin-plan.rst
004e,scoter_rtr,placed,22.7,0,,,,93167,004-top-pin-plan.rst
004e,scoter_rtr,global route,-142.6,-14899,,84734,,93167,004-top-pin-plan.rst
004f,scoter_rtr,placed,30.6,0,,,,93180,004-top-pin-plan.rst
004f,scoter_rtr,global route,-130.7,-8554,,46489,,93180,004-top-pin-plan.rst
004g,scoter_rtr,placed,5.5,0,,,,92962,004-top-pin-plan.rst
004g,scoter_rtr,global route,-162.2,-9759,,20487,,92962,004-top-pin-plan.rst
004h,scoter_rtr,placed,-2.3,-2,,,,93506,004-top-pin-plan.rst
004h,scoter_rtr,global route,-98.6,-6007,,31668,,93506,004-top-pin-plan.rst
003a,scoter_port,global route,-30.8,-299,15.0,86,,7737,003-port-first-signoff.rst
003a,scoter_port,routed,5.9,0,10.3,,0,7741,003-port-first-signoff.rst
003b,scoter_port,global route,-36.3,-662,15.0,121,,7970,003-port-first-signoff.rst
003b,scoter_port,routed,-1.1,-1,11.9,,0,7970,003-port-first-signoff.rst
003c,scoter_port,global route,-21.3,-41,15.1,208,,7868,003-port-first-signoff.rst
003c,scoter_port,routed,6.0,0,13.4,,0,7868,003-port-first-signoff.rst
005a,scoter_rtr,clock tree,-27.8,,10.4,,,92889,005-top-first-route.rst
005a,scoter_rtr,global route,-233.6,-136874,10.3,,,95600,005-top-first-route.rst
005b,scoter_rtr,global route,-253.7,-132321,3.8,141239,,95494,005-top-first-route.rst
005c,scoter_rtr,clock tree,-32.1,,5.7,,,95849,005-top-first-route.rst
005c,scoter_rtr,global route,-181.2,-63449,-0.7,69148,,96645,005-top-first-route.rst
005d,scoter_rtr,clock tree,-29.1,-169,10.1,,,96392,005-top-first-route.rst
005d,scoter_rtr,global route,-119.0,-22586,0.0,25466,,96731,005-top-first-route.rst
005e,scoter_rtr,clock tree,-24.8,-168,10.2,,,96517,005-top-first-route.rst
005e,scoter_rtr,global route,-158.9,-34802,11.2,23349,,96814,005-top-first-route.rst
005e,scoter_rtr,routed,-216.6,,8.2,,10374,96814,005-top-first-route.rst
005f,scoter_rtr,global route,-433.2,,3.2,93406,,,005-top-first-route.rst
007a,scoter_port,routed,24.7,0,12.1,,0,8295,007-port-electrical.rst
007,scoter_port,routed (full sign-off: clocks and electrical fail),10.5,0,12.0,,0,8248,007-port-electrical.rst
008,scoter_port,routed (full sign-off: PASS),8.6,0,11.9,,0,7310,008-port-signoff.rst
009s45,scoter_rtr,global route (first),-163.7,,,32687,,,009-top-knee-band.rst
009s65,scoter_rtr,global route (first),-152.3,,,8582,,,009-top-knee-band.rst
009s75,scoter_rtr,global route (first),-192.6,,,8037,,,009-top-knee-band.rst
009v1,scoter_rtr,global route (first),-461.7,,,33123,,,009-top-knee-band.rst
009ta,scoter_rtr,global route (first),-286.2,,,10031,,,009-top-knee-band.rst
009tb,scoter_rtr,global route (first),-290.5,,,7677,,,009-top-knee-band.rst
009a,scoter_rtr,global route,-187.1,,,7219,,,009-top-knee-band.rst
009a,scoter_rtr,routed (stopped),,,,,4035,,009-top-knee-band.rst
009b,scoter_rtr,global route,-267.7,,,7596,,,009-top-knee-band.rst
009b,scoter_rtr,routed (stopped),,,,,2336,,009-top-knee-band.rst
009d,scoter_rtr,global route,-101.7,,,6973,,,009-top-knee-band.rst
009d,scoter_rtr,routed (stopped in the routed repair),-47.2,,5.7,,0,,009-top-knee-band.rst
010,scoter_rtr,global route,-234.6,,,7393,,,010-top-route.rst
010,scoter_rtr,routed (sign-off: setup and slew fail),-37.4,,45.5,,0,97553,010-top-route.rst
012,scoter_rtr,final (SLVT recovery: 30.0% to 24.0%),-28.3,,10.8,,0,,012-top-vt-recovery.rst
013,scoter_port,routed (sign-off PASS; as run 008),8.6,,11.9,,0,7310,013-top-signoff.rst
013,scoter_rtr,global route,-163.7,,,8158,,,013-top-signoff.rst
013,scoter_rtr,routed (sign-off: setup and slew fail),-70.5,,15.7,,0,97341,013-top-signoff.rst
013t1,scoter_rtr,global route,-151.6,,,6499,,,013-top-signoff.rst
013t1,scoter_rtr,routed (stopped: shorts left at the channel crossing),-35.7,,11.2,,116,,013-top-signoff.rst
013t2,scoter_rtr,global route,-186.1,,,8395,,,013-top-signoff.rst
013t2,scoter_rtr,routed (stopped in the repair),-76.6,,3.3,,,,013-top-signoff.rst
014,scoter_rtr,whole sign-off of run 013's layout (cut off by the machine's shutdown; 9 checks without verdict),-70.5,,15.7,,0,97341,014-top-route-closes.rst
014t3,scoter_rtr,global route,-227.9,,,6811,,,014-top-route-closes.rst
014t3,scoter_rtr,routed (stopped in the repair),-107.6,,10.5,,21,,014-top-route-closes.rst
014t4,scoter_rtr,global route,-179.3,,,5303,,,014-top-route-closes.rst
014t4,scoter_rtr,routed (sign-off slack and electrical only: 21 pins over 140 ps),-53.6,-8026,6.8,,,97537,014-top-route-closes.rst
014t5,scoter_rtr,global route,-161.9,,,6806,,,014-top-route-closes.rst
014t5,scoter_rtr,routed (stopped in the repair),-294.7,,10.7,,305,,014-top-route-closes.rst
014t6,scoter_rtr,routed (t4 with eight repair rounds; flow timing),-43.7,-9176,10.2,,,,014-top-route-closes.rst
014t7,scoter_rtr,clock tree (stopped: clock branch still 258 ps),,,,,,,014-top-route-closes.rst
014t8,scoter_rtr,global route,-128.0,,,6461,,,014-top-route-closes.rst
014t8,scoter_rtr,routed (flow timing; not signed off),-31.3,,10.8,,0,,014-top-route-closes.rst
015,scoter_port,routed (sign-off PASS; as runs 008 and 013),8.6,,11.9,,0,7310,015-both-levels-signoff.rst
015,scoter_rtr,global route,-128.0,,,6461,,,015-both-levels-signoff.rst
015,scoter_rtr,routed (whole sign-off: ir and slack fail; record errs),-53.5,-3148,8.9,,0,97474,015-both-levels-signoff.rst
016,scoter_port,routed (sign-off PASS; as run 015),8.6,,11.9,,0,7310,016-top-record.rst
016,scoter_rtr,routed (whole sign-off with --record: OPEN on ir slack electrical),-53.5,-3148,8.9,,0,97474,016-top-record.rst
017,scoter_rtr,routed (whole sign-off with --record; run 016 layout with the split abstract: VDD drop passes),-53.5,-3148,8.9,,0,97474,017-partition-supply-pieces.rst
019,scoter_port,B0 ECO (sign-off timing frozen and equivalence groups pass),9.1,,6.9,,,7316,019-b0-partition.rst
020,scoter_rtr,B0 ECO trial (stopped in the route; sizes alone change 4.39% of the instances),-57.4,,3.9,,,,020-b0-top-trial.rst
021,scoter_rtr,routed (run 017 layout through the views of sign-off's extraction; flat -38.9),-41.9,-1957,9.1,,,,021-view-against-flat.rst
018a,scoter_rtr,routed (new lane pins; crossbar 450 ps; tree bound 20 ps),-36.8,,10.1,2770,0,97864,018-lane-pin-plan.rst
018c,scoter_rtr,routed (crossbar 600 ps; tree bound 90 ps),-0.9,,10.0,3267,0,,018-lane-pin-plan.rst
018e,scoter_rtr,routed (laid out on views of sign-off's extraction; 747 pins over 140 ps),-1.6,,10.2,4102,0,,018-lane-pin-plan.rst
018,scoter_port,routed (whole sign-off with --record: PASS),32.2,,9.3,,0,7197,018-lane-pin-plan.rst
018,scoter_rtr,routed (trial g; 349 pins over 140 ps in the flow),6.1,,10.1,4727,0,96676,018-lane-pin-plan.rst
023,scoter_port,routed (tree cells at most 60 um apart; whole sign-off with --record: PASS),37.1,,14.6,,0,7271,023-top-slew-steps.rst
023j,scoter_rtr,global route (slew repaired on global routes; stopped),-108.6,,,70714,,,023-top-slew-steps.rst
023m,scoter_rtr,routed (repair on extracted wires in three slew steps; 33 pins over 140 ps on the whole extraction),15.7,,10.1,4379,0,,023-top-slew-steps.rst
023,scoter_rtr,routed (trial m with route_eco; sign-off setup +0.5 ps at SS),28.7,,10.1,4379,0,96964,023-top-slew-steps.rst
024a,scoter_rtr,routed (second VSS strap in the channel; last stages on sign-off's extraction; two pins over 140 ps on detours round W),25.7,,9.0,6240,0,,024-top-extraction.rst
024,scoter_rtr,routed (024a with repeaters on detours; whole sign-off: hold at FF -5.5 ps),25.7,0,9.0,6240,0,96878,024-top-extraction.rst
024t1,scoter_rtr B0,B0 trial on run 023 (three rounds on sign-off's extraction; 81 pins over 100 ps),7.4,,5.1,,0,,024-top-extraction.rst
024t2,scoter_rtr B0,B0 trial on run 023 (repair at 90 ps; stopped on router markers in round 2),,,,,4,,024-top-extraction.rst
024b0,scoter_rtr B0,B0 on run 024 (five rounds; 90 pins over 100 ps; 4.45% changed),14.1,,5.1,,0,,024-top-extraction.rst
025a,scoter_port,routed (mended RTL on the outline of RTL freeze; whole sign-off with --record: PASS),23.0,,10.4,,0,,025-rtl-mends.rst
025a,scoter_rtr,routed (first top on the mended partition; route_eco on sign-off's extraction; weights' paths -44.0 ps; stopped),-44.0,,10.2,4883,0,,025-rtl-mends.rst
025,scoter_port,routed (weights registered at the edge; whole sign-off with --record: PASS),9.7,,11.6,,0,,025-rtl-mends.rst
025,scoter_rtr,routed (sign-off's timing at SS -68.1 ps on raw rrst_n; hold at FF +9.8 ps in the flow; IR not reached),-77.3,-6507,9.8,4499,,96665,025-rtl-mends.rst
025b0,scoter_port B0,B0 on run 025 (0.29% changed; sign-off fails electrical on two port-driven pins),0.6,,8.7,,0,,025-rtl-mends.rst
026,scoter_port,routed (rrst_n bounded to 141 ps inside; whole sign-off with --record: PASS),8.1,,10.5,,0,7405,026-budgets-and-price.rst
026b0,scoter_port B0,B0 on run 026 (0.15% changed; no pin over 100 ps; sign-off failed only its stale pending rows),7.3,,4.9,,0,7409,026-budgets-and-price.rst
026,scoter_rtr,routed (area priced at 20% of a period; sign-off setup -21.1 ps and 48 pins over 140 ps; hold at FF passes),-26.4,-209.6,11.3,6638,,97354,026-budgets-and-price.rst
026b0,scoter_rtr B0,B0 on run 026 (stopped in round 2: 234 pins over 100 ps; 3.4% changed by then),-18.5,,6.3,,,,026-budgets-and-price.rst
027,scoter_port,routed (outline at 46%: 45.92% at the floorplan; whole sign-off with --record: PASS),19.6,,13.3,,0,7294,027-outline-and-proof.rst
027b0,scoter_port B0,B0 on run 027 (0.15% changed; no pin over 100 ps; whole sign-off with --record: PASS),19.6,,7.9,,0,7297,027-outline-and-proof.rst
027,scoter_rtr,final with slew fix (route_eco +18.4 ps and 62 pins over 140 ps; slew fix: none over 130 ps; sign-off at 0ca2d91: slack and electrical passed; IR drop VDD 2.031% failed; run not ended),18.2,,10.8,5031,0,9463,027-outline-and-proof.rst
027b0,scoter_rtr B0,B0 stopped in its first route (3753 markers after four calls; 2.25% changed before it),8.0,,5.8,,3753,,027-outline-and-proof.rst
028,scoter_rtr,final with slew fix (grid M8 and M9 1.984 um every 6 um; sign-off slack and electrical pass; IR VDD 1.59% failed; whole sign-off not completed),16.4,,11.3,5216,0,9860,028-top-grid.rst
028b0,scoter_rtr B0,B0 in its rounds (1.02% changed before the first route; first route clean in seven calls),-1.7,,5.9,,0,,028-top-grid.rst
029,scoter_port,routed (make signoff from an empty build folder; whole sign-off: PASS),19.6,,13.3,,0,7294,029-make-signoff.rst
029b0,scoter_port B0,B0 on run 029 (make signoff; whole sign-off: PASS),19.6,,7.9,,0,7297,029-make-signoff.rst
029,scoter_rtr,final with slew fix (make signoff; every stage as run 028; sign-off not ended at landing),13.8,,10.9,5216,,,029-make-signoff.rst
030,scoter_rtr,final (VDD strap at the channel's right end drawn by the grid stage; new placement and tree; flat -41.3 ps),-18.2,,10.2,4011,,,030-channel-strap.rst
031,scoter_rtr,final (strap drawn after the tree 2.3 um from E; sign-off power and IR only: VDD 1.07%),-9.3,,9.5,4786,,,030-channel-strap.rst
032b,scoter_rtr,route_eco round 3 (strap over the channel's foot only; stopped),4.0,,,5515,,,030-channel-strap.rst
032,scoter_rtr,final (strap drawn after the tree 4.4 um from E; sign-off slack +13.1 and +12.1 ps; whole run not ended at landing),10.1,,10.7,4411,,,030-channel-strap.rst
