# Runs

Each row is one flow run that decided something. WNS and TNS are setup
figures at the graded slow corner, hold is the worst hold slack at the fast
corner, overflow is global-route overflow, and area is standard-cell area
without macros, taps included. Cells are standard cells without taps. A dash means that the run stopped before that figure exists.
Each run has a short record beside this table.

| Run | Commit | Stage reached | Cells | WNS (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|
| synth64 | 5396bb3 | placement | 58,729 | -37 | - | - | - | - | - | [01](01-combiner-size.rst) |
| place32 | 75223a2 | placement | 53,440 | 0 (+41.6) | 0 | -6.5 | - | - | 9,281 | [02](02-first-placement.rst) |
| cts32a | 75223a2, earlier hooks | clock tree | - | 0 (+6.5) | 0 | -89.3 | - | - | - | [03](03-clock-tree.rst) |
| cts32b | 6fd60f1 (partly) | clock tree, stopped in hold repair | - | - | - | -111.5 | - | - | - | [03](03-clock-tree.rst) |
| cts32c | 6fd60f1 | clock tree | 65,568 | 0 (+6.8) | 0 | -1.5 | - | - | - | [03](03-clock-tree.rst) |
| cts32d | 9d6b1e9 | clock tree | 63,946 | 0 (+21.7) | 0 | +4.5 | - | - | - | [03](03-clock-tree.rst) |
| cts32e | 9d6b1e9 with gates of 16 | clock tree, stopped before repair | - | -150.6 | - | -141.3 | - | - | - | [03](03-clock-tree.rst) |
| route32 | dbc41e7 | detailed route | 66,579 | 0 (+5.6, global route) | 0 | +4.2 (global route) | 0 | 0 (router) | - | [04](04-first-route.rst) |
| route32 sign-off | dbc41e7, configuration aef5f4e | GDS and every sign-off group | 66,579 | 0 (+11.8, extracted) | 0 | -4.8 (extracted, 8 endpoints) | 0 | 0 (router), deck pass | 10,726 | [05](05-first-signoff.rst) |
| cts32f | f446fef (partly) | clock tree | - | 0 (+16.4) | 0 | -15.4 | - | - | - | [06](06-clock-root.rst) |
| cts32g | f446fef (partly) | clock tree | - | 0 (+5.6) | 0 | +4.2 | - | - | - | [06](06-clock-root.rst) |
| cts32h | f446fef (partly) | clock tree, stopped | - | - | - | - | - | - | - | [06](06-clock-root.rst) |
| cts32i | f446fef (partly) | clock tree | - | 0 (+18.6) | 0 | +5.5 | - | - | - | [06](06-clock-root.rst) |
| cts32j | f446fef | clock tree, stopped before repair | - | -328.2 | - | -113.6 | - | - | - | [06](06-clock-root.rst) |
| cts32k | f446fef with ICGx4, every gate split within 40 um | clock tree, stopped before repair | - | -269.6 | - | -120.3 | - | - | - | [06](06-clock-root.rst) |
| cts32l | 80baae3 | global route, then detailed route | 67,804 | 0 (+7.1) | 0 | +3.9 | 0 | - | 11,077 | [06](06-clock-root.rst) |
| cts32m | 80baae3 with gates driving their registers | global route | 64,428 | 0 (+6.1) | 0 | +3.9 | 0 | - | 10,520 | [06](06-clock-root.rst) |
| eco32 | 991a8d4 | routed-block repair, stopped in the reroute | - | 0 (+11.8 before) | 0 | -4.8 before, +4.0 estimated after | - | - | - | [07](07-routed-repair.rst) |
| route32l | 80baae3 | detailed route, GDS, sign-off groups partly | 67,804 | 0 (+25.0, extracted) | 0 | -8.9 (extracted, 10 endpoints) | 0 | 0 (router) | 11,077 | [08](08-second-pass.rst) |
| cts32n | e748812 (the same change, run in a worktree of 004e263) | global route | 65,630 | 0 (+4.8) | 0 | +4.9 | 0 | - | 10,787 | [06](06-clock-root.rst) |
| cts33 | b29e373 | clock tree, global route | - | 0 (+8.0, global route) | 0 | +4.8 (after the tree) | 0 | - | - | [09](09-designed-tree.rst) |
| route33 | b29e373 | detailed route, GDS, sign-off groups partly | 61,319 | 0 (+6.4, extracted) | 0 | -1.8 (extracted, 6 endpoints) | 0 | 0 (router) | - | [09](09-designed-tree.rst) |
| cts34 | 8cfe4f4 (scan chains reordered after the tree) | global route, then detailed route | - | 0 (+5.0, global route) | 0 | +4.8 (after the tree) | 0 | - | - | [09](09-designed-tree.rst) |
| route34 | 8cfe4f4 | detailed route, GDS, own checks (no sign-off run) | 59,741 | 0 (+4.6, flow's final report) | 0 | 3 endpoints below 0 in the flow's final report | 0 | 0 (router) | - | [09](09-designed-tree.rst) |
| route35 | c0d41bc to GDS from an empty build folder, routed at 36c3d04 | detailed route, GDS, timing sign-off group | 59,890 | 0 (+13.2, extracted, sign-off) | 0 | -1.1 (extracted, 1 endpoint, sign-off) | 0 | 0 (router) | - | [10](10-trunk-guides.rst) |
| grt35n | route35's tree, spacing rule on all 180 trunk nets | global route, stopped | - | - | - | - | overflow left after 30 extra iterations | - | - | [10](10-trunk-guides.rst) |
| grt35u | route35's tree, spacing rule on the 33 upper trunk nets (7385081) | global route | - | 0 (+6.9) | 0 | - | 0 | - | - | [10](10-trunk-guides.rst) |
| eco35a | 706d95b on route35 | routed-block repair | - | -4.8 (flow's extraction) | - | +4.0 | - | 0 (router), 1 net unrouted | - | [10](10-trunk-guides.rst) |
| eco35b | d0624c6 on route35 | routed-block repair | - | -7.2 (flow's extraction) | - | +4.0 | - | 0 (router) | - | [10](10-trunk-guides.rst) |
| eco35c | b40e818 on route35 | routed-block repair, failed on an unrouted net | - | - | - | - | - | 0 (router), 1 net unrouted | - | [10](10-trunk-guides.rst) |
| eco35d | fba34e8 on route35 | routed-block repair, stopped in its first window | - | - | - | - | - | - | - | [10](10-trunk-guides.rst) |
| eco35e | b09ce44 on route35 | routed-block repair, GDS, whole sign-off run, own checks, hand-off views | 59,913 | 0 (+13.3, extracted, sign-off) | 0 | +3.8 (extracted, sign-off) | - | 0 (router), deck pass | 10,191 | [10](10-trunk-guides.rst) |
| eco35f | 4859bf9 on route35 | routed-block repair, one round | - | 0 (+13.3, flow's extraction) | 0 | +4.0 | - | 0 (router) | - | [11](11-pending-clusters.rst) |
| eco35g | 4859bf9, second round on eco35f | routed-block repair, stopped | - | - | - | - | - | - | - | [11](11-pending-clusters.rst) |
| eco35h | 9765963, second round on eco35f | routed-block repair | - | 0 (+18.5, flow's extraction) | 0 | +4.0 | - | 0 (router) | - | [11](11-pending-clusters.rst) |
| fence36 | e50351e with a fence for each pending word | global placement, failed (GPL-0304) | - | - | - | - | - | - | - | [11](11-pending-clusters.rst) |
| route36 | 87ae50c to the clock tree, 42fa3bb from global routing | detailed route, GDS | 59,552 | 0 (+8.2, global route) | 0 | +2.1 (flow's extraction, before the repair) | 0 | 0 (router) | 10,273 | [11](11-pending-clusters.rst) |
| eco36a to eco36d | 9765963 to 0a1c7fe on route36 | routed-block repair, stopped or superseded | - | - | - | - | - | - | - | [11](11-pending-clusters.rst) |
| eco36e | 1196e35 on route36, from make signoff at f02a8e2 | routed-block repair in two rounds, GDS, whole sign-off run (SIGNOFF PASS), own checks | 59,567 | 0 (+16.0, extracted, sign-off) | 0 | +4.2 (extracted, sign-off) | - | 0 (router), deck pass | 10,108 | [11](11-pending-clusters.rst) |
| spare1 | 135084a (spare branch) | placement and clock tree with 900 spare cells, 4 threads | 61,262 instances after placement | 0 (+7.2, after the tree's repair) | 0 | +5.8 (after the tree) | - | - | - | [12](12-trunk-routing.rst) |
| trunk3 | 8c55348's trunk step without windows, on route36's global route | trunk nets alone, detailed route | - | - | - | - | - | 0 (router, trunks only) | - | [12](12-trunk-routing.rst) |
| trunk4 | 8c55348's trunk step, windows 0.6 by 0.8 um, on route36's global route | trunk nets alone, detailed route | - | - | - | - | - | 0 (router, trunks only) | - | [12](12-trunk-routing.rst) |
| trunk5 | as trunk4 with windows 0.3 by 0.5 um | trunk nets alone, 12 iterations, fell back | - | - | - | - | - | 10 (router, trunks only) | - | [12](12-trunk-routing.rst) |
| rel12a | ec63abc, fresh clone, make signoff | detailed route, stopped at once (DRT-0218) after the trunk step | - | 0 (+9.6, global route) | 0 | - | 0 | 0 (router, trunks only) | - | [13](13-release-1.2.rst) |
| rel12b | 3039092, fresh clone, make signoff | GDS, repair, hand-off views, whole sign-off run (SIGNOFF PASS), own checks, then --release (SIGNOFF PASS) | 60,417 | 0 (+17.1, extracted, sign-off) | 0 | +3.7 (extracted, sign-off) | 0 | 0 (router), deck pass | 10,267 | [13](13-release-1.2.rst) |
| ctl12 | rel12b's global route, trunk wires removed, all nets routed together (6 threads) | detailed route only, clock-wire measure | - | - | - | - | - | 0 (router) | - | [13](13-release-1.2.rst) |
| eco1t | f8c2a17's ECO 1 synthesis against the frozen 1_synth.odb, trial configuration | equiv and rtl only (both pass) | - | - | - | - | - | - | - | [14](14-eco1-reset-checks.rst) |
| rel13 | 3713837, fresh clone, make eco | GDS and the routed-block repair | 60,417 | 0 (+17.1, flow's extraction after the repair) | 0 | +4.1 (flow's extraction) | 0 | 0 (router) | 10,267 | [14](14-eco1-reset-checks.rst) |
| eco1a | make signoff at f8c2a17 on rel13's build | ECO 1, hand-off views, sign-off run with the frozen check in error, stopped | - | - | - | - | - | - | - | [14](14-eco1-reset-checks.rst) |
| eco1b | make signoff at 762e8bb on rel13's build | ECO 1, hand-off views, whole sign-off run (SIGNOFF PASS), own checks (OPEN on clock-report) | 60,417 | 0 (+17.1, extracted, sign-off) | 0 | +3.7 (extracted, sign-off) | 0 | 0 (router), deck pass | 10,267 | [14](14-eco1-reset-checks.rst) |
| rel14 | d4b5b31, fresh clone, make signoff | GDS, repair, ECO 1, hand-off views, whole sign-off run on ECO 1 (SIGNOFF PASS), own checks (OPEN on clock-report) | 60,417 | 0 (+17.1, extracted, sign-off) | 0 | +3.7 (extracted, sign-off) | 0 | 0 (router), deck pass | 10,267 | [14](14-eco1-reset-checks.rst) |
| base15 | 4b3b590, make eco on a new machine | detailed route, stopped; its trunk wires read after global routing | - | - | - | - | 0 | - | - | [15](15-clock-slew.rst) |
| dev2 | dev1's tree with taps at the centre of eight mid buffers (4 threads) | global route and trunk step, stopped; trunk wires read | - | - | - | - | 0 | - | - | [15](15-clock-slew.rst) |
| dev1 | e65dbd4 from base15's placement (clock tree on 4 threads, the rest on 10) | GDS and the routed-block repair | 60,454 in the netlist | 0 (+15.3, flow's extraction after the repair) | 0 | +4.0 (flow's extraction) | 0 | 1 short (router), 0 after the repair of cc53d5f | 10,280 | [15](15-clock-slew.rst) |
| dev1s1 | make signoff at e65dbd4 on dev1's build | ECO 1, hand-off views, sign-off run (FAIL: routing and lvs on the short), own checks stopped | - | 0 (+15.3, extracted, sign-off) | 0 | +4.0 (extracted, sign-off) | 0 | 1 short | 10,280 | [15](15-clock-slew.rst) |
| dev1s2 | make signoff on dev1's build with the repair rerouting the signal net alone | repair, first window left the same short, stopped | - | - | - | - | 0 | 1 short | - | [15](15-clock-slew.rst) |
| dev1s3 | make signoff at cc53d5f on dev1's build | repair again, ECO 1, hand-off views, sign-off run (FAIL: rebuilt, the views had moved), stopped | - | - | - | - | 0 | 0 (router) | - | [15](15-clock-slew.rst) |
| dev1s4 | make signoff at cadb10a on dev1's build | ECO 1, hand-off views, whole sign-off run on ECO 1 (SIGNOFF PASS), own checks | 60,440 | 0 (+15.3, extracted, sign-off) | 0 | +4.0 (extracted, sign-off) | 0 | 0 (router), deck pass | 10,280 | [15](15-clock-slew.rst) |
| dev1r | signoff run --release at 4fbeae5 on dev1's build | whole sign-off run with the release bars (SIGNOFF PASS) | 60,440 | 0 (+15.3, extracted, sign-off) | 0 | +4.0 (extracted, sign-off) | 0 | 0 (router), deck pass | 10,280 | [15](15-clock-slew.rst) |
