run,stage,cells,area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,record
abc_area,place,48543,1932780,60,-0.635,-1.469,-0.656,1689,,first_placement.rst
abc_speed,place,34256,1918531,59,-0.200,-0.616,-0.668,0,,first_placement.rst
base,place,31520,1852585,59,-0.193,-0.335,-0.645,227,,first_placement.rst
base,grt (stopped),31520,,,-0.058,-0.2,0.100,12412,,first_placement.rst
channels,grt (stopped),,1957009,62,0.002,0.0,0.101,18736,,clock_tree_route.rst
channels,grt (stopped; tree without rule),,1957009,62,0.002,0.0,0.101,2437,,clock_tree_route.rst
nondr,grt (failed),,1955516,62,0.001,0.0,0.100,1421,,clock_tree_route.rst
west,place,,1859988,58,-0.287,-3.258,-0.663,0,,clock_tree_route.rst
west,grt (failed),,1957619,61,-0.402,-1.4,0.100,25,,clock_tree_route.rst
west2,grt (zero overflow; stopped in antenna repair),,1957619,61,-0.402,-1.4,0.100,0,,clock_tree_route.rst
west53,place,,1859942,59,0.000,0.0,,0,,west_channel.rst
west53,grt,,1953925,62,-0.015,-0.0,0.100,0,,west_channel.rst
base,cts (trunk),,1967076,63,0.013,0.0,0.100,,,clock_trunk.rst
base,grt (Metal3 0.5),,1967076,63,,,,24,,clock_trunk.rst
base,grt,,1967076,63,,,,0,,clock_trunk.rst
base,final (first whole sign-off),,1979871,63,-9.170,-127.4,-0.696,0,,signoff_first.rst
nomerge,cts (trunk; mac and rev roots at their pins),,,,0.014,0.0,0.100,,,signoff_final.rst
nomerge,grt (repair at global route),,,,0.008,0.0,0.100,0,,signoff_final.rst
nomerge,final (sign-off),50958,2022008,64,-1.994,-39.1,0.033,0,,signoff_final.rst
rc0,grt (no repair; fitted RC; placement not timing-driven),,1890827,60,-2.030,-82.9,,0,,rc_correlation.rst
rc1,grt (no repair; fitted RC; timing-driven placement),,1888149,60,-0.800,-3.0,,0,,rc_correlation.rst
A,grt (fitted RC; repair at global route),,,,0.260,0.0,0.100,0,,candidates.rst
A,final (sign-off without ECO),,,,0.304,0.0,-0.047,0,,candidates.rst
B,grt (reset trees; fanout-8 branch trees),,,,0.320,0.0,0.100,0,,candidates.rst
B,final (sign-off without ECO),,1973154,63,0.462,0.0,-0.007,0,,candidates.rst
base_eco1,eco round 1 on B,,,,0.256,0.0,0.044,,0,candidates.rst
base_eco2,eco round 2 on B (final; signoff PARTIAL without drc),,,62.5,0.256,0.0,0.073,,,candidates.rst
release_1_0_first,make signoff at commit 29e0934 (SIGNOFF FAIL: mutants and record),49769,1973606,62.5,0.416,0.0,0.050,0,0,release_1_0.rst
release_1_0,make signoff on a clean checkout of commit dd954f6 (variant base_eco2; SIGNOFF PASS),49769,1973606,62.5,0.416,0.0,0.050,0,0,release_1_0.rst
release_1_0_1,make signoff on a clean checkout of commit 0207b0d beside the locked limits (variant base_eco2; SIGNOFF PASS; same routed database as release_1_0),49769,1973606,62.5,0.416,0.0,0.050,0,0,release_1_0_1.rst
drc_extra_release_1_0,signoff drc with the extra rules on the layout of release_1_0 (862 rules; PASS; 2 h 5 min at 8 cores),,,,,,,,0,drc_extra_rules.rst
cgC,clock tree (placement parasitics; bank gates on the always-on group and four regions; 730 gate copies),,,,0.564,,0.191,,,clock_gating.rst
cgE,clock tree (placement parasitics; cgC with late-branch upsizing),,,,-0.471,,0.143,,,clock_gating.rst
cgK,clock tree (placement parasitics; 3817 gate copies that drive their flops),,,,-1.805,,0.219,,,clock_gating.rst
cgP,clock tree (placement parasitics; bank gates on the always-on group and the build and sched regions; branches with repeaters without a head),,,,0.360,,0.266,,,clock_gating.rst
cgO,global route (bank gates on the always-on group and the build and sched regions),,,,,,,0,,clock_gating.rst
cgO,detailed route (no router violation; link_clk insertion 3.386 ns and skew 1.224 ns at the slow corner),,,,,,,,0,clock_gating.rst
release_1_1_first,make signoff on a clean checkout of commit 296bbc1 (6 threads; stopped in the second ECO round; 221 slew misses on the scan_en net after the first round),,,,0.284,0.0,0.056,,,clock_gating.rst
cgR,clock tree (placement parasitics; tree levels and bank gate copies cut at an SRAM that their loads lie across; link_clk skew 0.454 ns estimated),,,,,,,,,clock_gating.rst
cgR,global route,,,,,,,0,,clock_gating.rst
cgR,detailed route before the ECO rounds (extraction; link_clk skew 0.600 ns and mac_clk skew 0.407 ns at the slow corner),,,,-0.472,-0.472,-0.006,,0,clock_gating.rst
cgR_eco1,first ECO round (extraction; three delay cells taken off late build branches; link_clk skew 0.501 ns and mac_clk skew 0.411 ns at the slow corner),,,,0.045,0.0,0.069,,0,clock_gating.rst
release_1_1_e0c0d60,make signoff on a clean checkout of commit e0c0d60 beside the locked limits (14 threads; variant base_eco2; SIGNOFF PASS; clock report missed link_clk skew 0.605 ns and mac_clk skew 0.589 ns at the slow corner),48304,1947353,61.7,0.117,0.0,0.057,0,0,release_1_1.rst
release_1_1,make signoff on a clean checkout of commit bd03e15 beside the locked limits (14 threads; variant base_eco2; SIGNOFF PASS; every project check passed; link_clk skew 0.509 ns and mac_clk skew 0.411 ns at the slow corner),48164,1941150,61.5,0.117,0.0,0.069,0,0,release_1_1.rst
release_1_2_ce5e265,make signoff on a clean checkout of commit ce5e265 beside the locked limits (14 threads; variant base_eco2; SIGNOFF FAIL: testbench of release 1.1 against the new clear timing and one SRAM output at 65.39 fF against 64 fF),48850,1955962,62.0,0.179,0.0,0.011,0,0,release_1_2.rst
release_1_2_candidate,ECO rounds views and sign-off again in the same build at commit 1c0ad5d (14 threads; variant base_eco2; buffer at the SRAM output; SIGNOFF PASS),48855,1956013,62.0,0.077,0.0,0.011,0,0,release_1_2.rst
release_1_2,make signoff on a clean checkout of commit 66b1efe beside the locked limits (14 threads; variant base_eco2; SIGNOFF PASS; every project check passed; link_clk skew 0.552 ns and mac_clk skew 0.389 ns at the slow corner),48855,1956013,62.0,0.077,0.0,0.011,0,0,release_1_2.rst
release_1_1_cts,clock tree again from a clean checkout of commit bd03e15 (14 threads; the tree of release 1.1 exactly with 2082 buffers of 46605 um2; late-branch step raised 13 of 33 branches; tree-step report before the post-tree repair),46250,1928640,61.1,,,,,,release_1_2.rst
drc_extra_release_1_2,signoff drc with the extra rules in a checkout of commit 66b1efe on the build of the release run (862 rules; PASS; 1 h 17 min at 3 threads),,,,,,,,0,release_1_2.rst
release_1_2_release_flag,signoff run --release -j 8 in a checkout of commit 66b1efe on the build of the release run (SIGNOFF PASS; 30 passed; record 18 of 18),,,,0.077,0.0,0.011,,,release_1_2.rst
