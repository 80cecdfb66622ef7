run,level,netlist,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC count,die (um),area,record
place-1,str_lane,flow stand-in (21296 cells),power grid failed,,,,not routed,not routed,768.00 x 1364.58,51.9% at floorplan,place-1-standing-sram-grid.rst
place-1,str_lane,flow stand-in (21296 cells),placement,0.430,0.000,-0.660,not routed,not routed,768.00 x 1364.58,552657 um2 (53.6%),place-1-standing-sram-grid.rst
place-2,str_lane,first synthesis (54090 cells),placement,0.549,0.000,-0.460,not routed,not routed,1024.80 x 2150.82,1173113 um2 (53.8%),place-2-first-synthesis.rst
place-2,str_top,first synthesis (9352 cells),placement,-0.887,-48.104,-0.457,not routed,not routed,4199.52 x 2668.68,top region 55.3%,place-2-first-synthesis.rst
place-3,str_lane,first synthesis (54090 cells),placement,0.926,0.000,-0.545,not routed,not routed,1033.44 x 2135.70,1172316 um2 (53.6%),place-3-top-timing.rst
place-3,str_top,first synthesis (9352 cells),placement,0.466,0.000,-0.501,not routed,not routed,4234.08 x 2649.78,top region 55.0%,place-3-top-timing.rst
clock-1,str_lane,LAGS 24 synthesis (47945 cells),clock tree,0.707,0.000,0.100,not routed,not routed,991.20 x 2010.96,1087536 um2 (55.2%),clock-1-gated-trees.rst
route-1,str_lane,LAGS 24 synthesis (47945 cells),routed,0.473,0.000,0.052,0 (1 edge over the adjusted capacity),0 by the router,991.20 x 2010.96,55.5% before fill,route-1-routed-lane.rst
route-2,str_lane,LAGS 24 synthesis (48067 cells),routed,0.828,0.000,0.066,0 (38 edges over the adjusted capacity),0 by the router,991.20 x 2010.96,1096351 um2 (55.5%),route-1-routed-lane.rst
route-3,str_lane,LAGS 24 synthesis (48067 cells),routed,0.809,0.000,0.079,0 (10 edges over the adjusted capacity),0 by the router; kit deck 1840 (density and SRAM-internal only),991.20 x 2010.96,1085760 um2 (55.0%),route-1-routed-lane.rst
top-clock-1,str_top,first synthesis (9352 cells),clock tree,0.051,0.000,0.052,not routed,not routed,4234.08 x 2649.78,not read,top-clock-1-trunk-plan.rst
top-route-1,str_top,first synthesis (9352 cells),global route failed,0.051,0.000,0.052,83880 over the adjusted capacity,not routed,4234.08 x 2649.78,not read,top-route-1-channels.rst
top-route-2,str_top,44 scan ports (9368 cells),global route failed,-0.519,-4.652,0.054,25700 over the adjusted capacity,not routed,4063.20 x 2543.94,not read,top-route-1-channels.rst
top-route-3,str_top,44 scan ports (9368 cells),routed,-1.522,-14.087,0.028,13414 over the adjusted capacity,0 by the router,4063.20 x 2543.94,not read,top-route-1-channels.rst
top-route-4,str_top,44 scan ports (9368 cells),routed,0.006,0.000,0.053,11384 over the adjusted capacity,0 by the router,4063.20 x 2543.94,not read,top-clock-1-trunk-plan.rst
top-route-5,str_top,44 scan ports (9368 cells),routed,0.115,0.000,0.052,not read,0 by the router,4063.20 x 2543.94,not read,top-clock-1-trunk-plan.rst
top-route-6,str_top,44 scan ports (9368 cells),global route failed,-0.679,-30.900,0.061,15734 over the adjusted capacity,not routed,4065.12 x 2543.94,not read,top-route-1-channels.rst
top-route-7,str_top,44 scan ports (9368 cells),routed and merged,0.051,0.000,0.051,7668 over the adjusted capacity,0 by the router,4065.12 x 2543.94,297121 um2 (18211 cells),top-route-1-channels.rst
signoff-lane-1,str_lane,LAGS 24 synthesis (48067 cells),sign-off FAIL (11 checks),0.973,0.000,0.072,0 router violations,0 (density not checked),991.20 x 2010.96,921730 um2 (55.0%),signoff-lane-1.rst
rebuild-1,str_lane,final RTL LAGS 24 (48297 cells),placement,0.918,0.000,-0.491,not routed,not routed,994.56 x 2014.74,1069046 um2 (53.9%),rebuild-1-netlist-names.rst
rebuild-1,str_lane,final RTL LAGS 24 (48297 cells),clock tree,0.749,0.000,0.100,not routed,not routed,994.56 x 2014.74,1090955 um2 (55.0%),rebuild-1-netlist-names.rst
rebuild-1,str_lane,final RTL LAGS 24 (48297 cells),routed with views,0.763,0.000,0.071,0 (2 edges over the adjusted capacity),0 by the router,994.56 x 2014.74,1101017 um2 (55.5%),rebuild-1-netlist-names.rst
rebuild-1,str_top,final RTL (9802 cells),placement,1.099,0.000,-0.426,not routed,not routed,4078.56 x 2551.50,top region 55.1%,rebuild-1-netlist-names.rst
rebuild-1,str_top,final RTL (9802 cells),clock tree,0.060,0.000,0.051,not routed,not routed,4078.56 x 2551.50,not read,rebuild-1-netlist-names.rst
rebuild-1,str_top,final RTL (9802 cells),routed and merged,0.245,0.000,0.071,2266 over the adjusted capacity,0 by the router,4078.56 x 2551.50,309506 um2 (18588 cells),rebuild-1-netlist-names.rst
signoff-lane-2,str_lane,final RTL LAGS 24 (48297 cells),sign-off slack electrical parasitics structure,0.782,0.000,0.064,0 router violations,not run,994.56 x 2014.74,1101017 um2 (55.5%),rebuild-1-netlist-names.rst
top-route-8,str_top,44 scan ports (9368 cells),routed and merged,0.346,0.000,0.102,not read,0 by the router,4065.12 x 2543.94,not read,top-clock-1-trunk-plan.rst
top-route-9,str_top,44 scan ports (9368 cells),routed and merged,0.332,0.000,0.110,not read,0 by the router,4065.12 x 2543.94,not read,top-clock-1-trunk-plan.rst
rebuild-2,str_lane,frozen RTL LAGS 24 (48297 cells),routed with views (final DEF as rebuild-1),0.763,0.000,0.071,0 (2 edges over the adjusted capacity),0 by the router,994.56 x 2014.74,1101017 um2 (55.5%),rebuild-1-netlist-names.rst
rebuild-2,str_top,frozen RTL (9799 cells),placement,0.932,0.000,-0.389,not routed,not routed,4078.56 x 2551.50,top region 55.2%,rebuild-1-netlist-names.rst
rebuild-2,str_top,frozen RTL (9799 cells),clock tree,0.435,0.000,0.062,not routed,not routed,4078.56 x 2551.50,not read,rebuild-1-netlist-names.rst
rebuild-2,str_top,frozen RTL (9799 cells),routed and merged,0.448,0.000,0.065,1049 over the adjusted capacity,0 by the router,4078.56 x 2551.50,309052 um2 (18611 cells),rebuild-1-netlist-names.rst
signoff-top-1,str_top,44 scan ports (9368 cells),sign-off FAIL (11 checks),0.180 (flat -0.074),0.000 (flat -0.357),0.089 (flat -0.026),0 router violations,0 (density not checked),4065.12 x 2543.94,297121 um2 (18211 cells),signoff-top-1.rst
signoff-lane-2,str_lane,frozen RTL LAGS 24 (48297 cells),sign-off FAIL (stale pending rows; mutants open),0.782,0.000,0.064,0 router violations,0 (density not checked),994.56 x 2014.74,936987 um2 (55.5%),signoff-lane-2.rst
signoff-lane-3,str_lane,frozen RTL LAGS 24 (48297 cells),sign-off 28 checks pass; failed only on two stale pending rows (mutants and record),0.782,0.000,0.064,0 router violations,0,994.56 x 2014.74,936987 um2 cells (55.5%),signoff-lane-3.rst
signoff-top-2,str_top,frozen RTL (9799 cells),sign-off 19 checks pass; stale pending rows; mutants 24 of 30,0.364,0.000,0.103,0 router violations,0,4078.56 x 2551.50,top region 56.4%,signoff-lane-3.rst
signoff-lane-4,str_lane,frozen RTL LAGS 24 (48297 cells),sign-off PASS (29 checks),0.782,0.000,0.064,0 router violations,0 (density not checked),994.56 x 2014.74,936987 um2 cells (55.5%),signoff-lane-4.rst
eco-1,str_top,frozen RTL (9799 cells),hold ECO on the routed top (47 hold buffers),0.444,0.000,0.065 (flat -0.034 before, +0.053 after),0 by the router,0 by the router,4078.56 x 2551.50,not read,signoff-top-4.rst
rebuild-3,str_top,frozen RTL (9799 cells),routed with the hold ECO and views,0.444,0.000,0.065,0 by the router,0 by the router,4078.56 x 2551.50,309743 um2 (18658 cells; top region 56.4%),signoff-top-4.rst
signoff-top-4,str_top,frozen RTL (9799 cells),sign-off PASS (30 checks),0.364,0.000,0.103 (flat +0.053),0 router violations,0 (density not checked),4078.56 x 2551.50,top region 56.4%,signoff-top-4.rst
parasitics-1,str_top,frozen RTL (9803 cells),views timed against flat on sign-off's extraction,0.490,0.000,0.094,0 router violations,not run,4078.56 x 2551.50,not read,parasitics-1-corner-views.rst
clean-1,str_lane,frozen RTL LAGS 24 (48297 cells),sign-off PASS (29 checks) on a clean clone of 7c2e428,0.474,0.000,0.034,0 router violations,0 (density not checked),994.56 x 2014.74,932857 um2 cells (55.3%),record-1.rst
record-1,str_lane,frozen RTL LAGS 24 (48297 cells),sign-off PASS (29 checks) with --record,0.474,0.000,0.034,0 router violations,0 (density not checked),994.56 x 2014.74,932857 um2 cells (55.3%),record-1.rst
record-1,str_top,frozen RTL (9803 cells),sign-off PASS (30 checks) with --record,0.490,0.000,0.094 (flat +0.023),0 router violations,0 (density not checked),4078.56 x 2551.50,310966 um2 cells (top region 56.5%),record-1.rst
release-1.0,str_lane,frozen RTL LAGS 24 (48297 cells),sign-off PASS (30 checks) under --release from a clean clone of 304c612,0.474,0.000,0.034,0 router violations,0 (density and extra rules not run),994.56 x 2014.74,932857 um2 cells (55.3%),release-1.0.rst
release-1.0,str_top,frozen RTL (9803 cells),sign-off PASS (31 checks) under --release from a clean clone of 304c612,0.490,0.000,0.094 (flat +0.023),0 router violations,0 (density and extra rules not run),4078.56 x 2551.50,310966 um2 cells (top region 56.5%),release-1.0.rst
mutants-2-lane,str_lane,frozen RTL LAGS 24 (48297 cells),bench and mutants on the bench after the release: 27 of 30 / 17 of 20,,,,not routed here,not run,994.56 x 2014.74,not read,mutants-bounds.rst
mutants-2-top,str_top,frozen RTL (9803 cells),bench and mutants on the bench after the release: 28 of 30 / 19 of 20,,,,not routed here,not run,4078.56 x 2551.50,not read,mutants-bounds.rst
power-0,str_lane,frozen RTL LAGS 24 (48297 cells),power of the release 1.0 layouts rebuilt from faf58b3: 54.03 mW,,,,not routed here,not run,994.56 x 2014.74,932857 um2 cells,power-1.rst
power-0,str_top,frozen RTL (9803 cells),power of the release 1.0 layouts: own cells 27.68 mW (243.81 with four lanes),,,,not routed here,not run,4078.56 x 2551.50,310966 um2 cells,power-1.rst
p1,str_lane,enable gates (36651 cells),sign-off FAIL with --record (28 passed; clocks: gate slew 360 ps); 32.98 mW,0.613,0.000,0.067,0 router violations,0 (density not checked),962.40 x 1924.02,55.2% of the core,power-1.rst
p1,str_top,enable gates (7061 cells),routed; sign-off setup -0.002 ns at cfg_wdata[27],-0.002,-0.002,0.083,0 router violations,not run,3949.92 x 2472.12,not read,power-1.rst
p2,str_lane,enable gates (36651 cells),sign-off PASS (29 checks) with --record on release 1.0's outline; 32.99 mW,0.774,0.000,0.042,0 router violations,0 (density not checked),994.56 x 2014.74,48.0% at the start (utilization check failed),power-1.rst
p2,str_top,enable gates (7061 cells),sign-off PASS (30 checks) with --record on release 1.0's outline; 153.46 mW,0.620,0.000,0.109,0 router violations,0 (density not checked),4078.56 x 2551.50,51.4% at the start (utilization check failed),power-1.rst
record-2,str_lane,enable gates (36651 cells),sign-off PASS (29 checks) with --record; 32.96 mW,0.626,0.000,0.059,0 router violations,0 (density not checked),962.40 x 1924.02,52.0% at the start / 56.5% routed,power-1.rst
record-2,str_top,enable gates (7061 cells),sign-off PASS (30 checks) with --record; 153.00 mW,0.558,0.000,0.080 (flat +0.041),0 router violations,0 (density not checked),3949.92 x 2472.12,51.8% at the start / 56.2% routed,power-1.rst
release-1.1,str_lane,enable gates (36651 cells),sign-off PASS (30 checks) under --release from a clean clone of 9ef2e5b; 32.96 mW,0.626,0.000,0.059,0 router violations,0 (density and extra rules not run),962.40 x 1924.02,52.0% at the start / 56.5% routed,release-1.1.rst
release-1.1,str_top,enable gates (7061 cells),sign-off PASS (31 checks) under --release from a clean clone of 9ef2e5b; 153.00 mW,0.558,0.000,0.080 (flat +0.041),0 router violations,0 (density and extra rules not run),3949.92 x 2472.12,51.8% at the start / 56.2% routed,release-1.1.rst
eco-1a,str_lane,whole new cones (138 cells added, 85 removed),ECO quick sign-off: setup -0.192 ns on the new read path, 553 nets routed again (goal 460),-0.192,,0.059,0 router violations,not run,962.40 x 1924.02,56.6% routed,eco-1.rst
eco-1b,str_lane,cube patch (53 cells added),ECO quick sign-off: frozen and slack pass; gates' leaf over fanout; skew 0.56 ns over the top,0.269,0.000,0.059,0 router violations,not run,962.40 x 1924.02,56.6% routed,eco-1.rst
record-3,str_lane_eco1,release 1.1's layout with the ECO (53 cells added),sign-off PASS (30 checks) with --record; 32.99 mW; 158 nets routed again,0.320,0.000,0.059,0 router violations,0 (density not checked),962.40 x 1924.02,52.0% at the start / 56.6% routed,eco-1.rst
record-3,str_top_eco1,release 1.1's layout with the ECO (8 cells added),sign-off PASS (31 checks) with --record; 153.10 mW; 37 nets routed again,0.557,0.000,0.080 (flat +0.041),0 router violations,0 (density not checked),3949.92 x 2472.12,51.8% at the start / 56.2% routed,eco-1.rst
release-1.2,str_lane_eco1,release 1.1's layout with the ECO (53 cells added),sign-off PASS (31 checks) under --release from a clean clone of 6995d88; 32.99 mW; 158 nets routed again,0.320,0.000,0.059,0 router violations,0 (density and extra rules not run),962.40 x 1924.02,52.0% at the start / 56.6% routed,release-1.2.rst
release-1.2,str_top_eco1,release 1.1's layout with the ECO (8 cells added),sign-off PASS (32 checks) under --release from a clean clone of 6995d88; 153.10 mW; 37 nets routed again,0.557,0.000,0.080 (flat +0.041),0 router violations,0 (density and extra rules not run),3949.92 x 2472.12,51.8% at the start / 56.2% routed,release-1.2.rst
release-1.3,str_lane_spares,release 1.2's layout with spares (1290 cells added),sign-off PASS (30 checks) under --release from a clean clone of 0669a8a; 33.01 mW; 353 nets routed again,0.320,0.000,0.059,0 router violations,0 (density and extra rules not run),962.40 x 1924.02,52.0% at the start / 57.3% routed,spares-1.rst
release-1.3,str_top_spares,release 1.2's layout with spares (526 cells added),sign-off PASS (31 checks) under --release from a clean clone of 0669a8a; 153.20 mW; 150 nets routed again,0.548,0.000,0.081 (flat +0.041),0 router violations,0 (density and extra rules not run),3949.92 x 2472.12,51.8% at the start / 56.5% routed,spares-1.rst
eco-2,str_lane,release 1.3's layout with the metal-only change (8 spares rewired),ECO stage and its figures; 18 nets changed or new,0.236,0.000,0.065,0 router violations,not run,962.40 x 1924.02,57.3% routed,eco-2.rst
eco-2,str_top,release 1.3's layout with the metal-only change (2 spares rewired),ECO stage and its figures; 6 nets changed or new,0.683,0.000,0.058,0 router violations,not run,3949.92 x 2472.12,56.5% routed,eco-2.rst
record-4,str_lane_eco2,release 1.3's layout with the metal-only change,sign-off PASS (30 checks) with --record; 33.04 mW; 20 nets routed again,0.318,0.000,0.059,0 router violations,0 (density and extra rules not run),962.40 x 1924.02,52.0% at the start / 57.3% routed,eco-2.rst
record-4,str_top_eco2,release 1.3's layout with the metal-only change,sign-off PASS (31 checks) with --record; 153.35 mW; 6 nets routed again,0.546,0.000,0.081 (flat +0.041),0 router violations,0 (density and extra rules not run),3949.92 x 2472.12,51.8% at the start / 56.5% routed,eco-2.rst
release-1.4,str_lane_eco2,release 1.3's layout with the metal-only change (8 spares rewired),sign-off PASS (31 checks) under --release from a clean clone of 19665fb with the lock check passed; 33.04 mW; 20 nets routed again,0.318,0.000,0.059,0 router violations,0 (density and extra rules not run),962.40 x 1924.02,52.0% at the start / 57.3% routed,eco-2.rst
release-1.4,str_top_eco2,release 1.3's layout with the metal-only change (2 spares rewired),sign-off PASS (32 checks) under --release from a clean clone of 19665fb with the lock check passed; 153.35 mW; 6 nets routed again,0.546,0.000,0.081 (flat +0.041),0 router violations,0 (density and extra rules not run),3949.92 x 2472.12,51.8% at the start / 56.5% routed,eco-2.rst
area-1,str_lane,baseline: mainline RTL with both ECOs folded in (36676 cells),sign-off FAIL on its goals alone (883490 um2 of cells; 33.49 mW),0.572,0.000,0.027,0 router violations,0 (density and extra rules not run),962.88 x 1927.80,52.0% at the start
area-1,str_lane,correlator and search changed (34531 cells),placement and routing; placed setup +1.002 ns,0.424,0.000,0.100,0 router violations,not run,925.44 x 1814.40,51.9% at the start
record-5,str_lane,release 2.0 (33760 cells),sign-off with --record: 27 passed; structure failed on eight constant outputs and mutants could not run (both mended); 750586 um2 of cells; 28.61 mW,0.404,0.000,0.077,0 router violations,0 (extra rules run),914.88 x 1784.16,51.9% at the start / 56.6% routed,area-1.rst
record-5,str_top,release 2.0 (7072 cells),sign-off with --record on the checks that give the recorded figures; the whole run before it failed crossings on the lanes' constant pins and LVS on a top GDS that merged the lane without spares (both mended); 135.68 mW,0.497,0.000,0.085,0 router violations,not run,3759.84 x 2354.94,52.1% at the start / 56.9% routed,area-1.rst
release-2.0,str_lane,release 2.0 (33760 cells),sign-off PASS (30 checks) under --release from a clean clone of 5d16c9e with the lock check passed; 750586 um2 of cells; 28.61 mW,0.404,0.000,0.077,0 router violations,0 (density and extra rules not run),914.88 x 1784.16,51.9% at the start / 56.6% routed,area-1.rst
release-2.0,str_top,release 2.0 (7072 cells),sign-off PASS (31 checks) under --release from a clean clone of 5d16c9e with the lock check passed; 135.68 mW,0.497,0.000,0.085 (flat +0.051),0 router violations,0 (density and extra rules not run),3759.84 x 2354.94,52.1% at the start / 56.9% routed,area-1.rst
release-2.1,str_lane,release 2.0's (33760 cells),sign-off PASS (30 checks) under --release from a clean clone of 43186e5 with the lock check passed; netlist and DEF equal to release-2.0's; mutants 27 of 30 and 17 of 20; 28.61 mW,0.404,0.000,0.077,0 router violations,0 (density and extra rules not run),914.88 x 1784.16,51.9% at the start / 56.6% routed,verify-1.rst
release-2.1,str_top,release 2.0's (7072 cells),sign-off PASS (31 checks) under --release from a clean clone of 43186e5 with the lock check passed; netlist and DEF equal to release-2.0's; mutants 28 of 30 and 19 of 20; 135.68 mW,0.497,0.000,0.085 (flat +0.051),0 router violations,0 (density and extra rules not run),3759.84 x 2354.94,52.1% at the start / 56.9% routed,verify-1.rst
record-6,str_lane,release 2.2 (33999 cells),sign-off PASS (29 checks) with --record on the lane bench of release 2.1; 754048 um2 of cells; 28.98 mW,0.432,0.000,0.076,0 router violations,0 (extra rules run),917.76 x 1791.72,51.9% at the start / 55.7% routed,repair-1.rst
record-6,str_top,release 2.2 (7072 cells),sign-off PASS (30 checks) with --record; 136.95 mW,0.600,0.000,0.108,0 router violations,0 (extra rules not run),3771.36 x 2358.72,52.3% at the start / 57.0% routed,repair-1.rst
release-2.2,str_lane,release 2.2 (33999 cells),sign-off PASS (30 checks) under --release from a clean clone of f25a0c4 with the lock check passed; mutants 27 of 30 and 15 of 20 (16 of 20 with commit d9b06ba's bench); 754048 um2 of cells; 28.98 mW,0.432,0.000,0.076,0 router violations,0 (density and extra rules not run),917.76 x 1791.72,51.9% at the start / 55.7% routed,repair-1.rst
release-2.2,str_top,release 2.2 (7072 cells),sign-off PASS (31 checks) under --release from a clean clone of f25a0c4 with the lock check passed; mutants 28 of 30 and 17 of 20; 136.95 mW; project check spares-reset-pins failed (5.5 ps at rst_core_n),0.600,0.000,0.108 (flat +0.055),0 router violations,0 (density and extra rules not run),3771.36 x 2358.72,52.3% at the start / 57.0% routed,repair-1.rst
release-2.3,str_lane,release 2.3 (33999 cells; release 2.2's RTL and layout),sign-off PASS (30 checks) under --release from a clean clone of 94f9202 with the lock check passed; mutants 27 of 30 and 16 of 20; 754048 um2 of cells; 28.98 mW,0.432,0.000,0.076,0 router violations,0 (density and extra rules not run),917.76 x 1791.72,51.9% at the start / 55.7% routed,views-4-reset-arc-modes.rst
release-2.3,str_top,release 2.3 (7072 cells; release 2.2's RTL and layout; top reset arcs by mode),sign-off PASS (31 checks) under --release from a clean clone of 94f9202 with the lock check passed; mutants 28 of 30 and 17 of 20; 136.95 mW; every project check passed (reset pins within 0.2 ps),0.600,0.000,0.108 (flat +0.055),0 router violations,0 (density and extra rules not run),3771.36 x 2358.72,52.3% at the start / 57.0% routed,views-4-reset-arc-modes.rst
