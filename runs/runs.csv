run,record,cells,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place-01,place-01-first-full-size,67732,placement,-23.2,-45.8,-7.3,not run,not run,14918
place-02a,place-02-lq-ram-position,66746,placement,-23.7,-45.5,-7.4,22779,not run,14851
place-02b,place-02-lq-ram-position,66746,placement,-22.6,-97.8,-7.4,12078,not run,14839
place-02c,place-02-lq-ram-position,66746,placement,-13.4,-24.0,-7.4,15509,not run,14895
place-03,place-03-placed-timing,66733,placement,-26.0,-42.2,-7.4,10460,not run,14858
place-04,place-04-reset-path,66800,placement,32.0,0.0,-7.4,12888,not run,14885
place-05,place-05-scan-chains,66800,placement,50.1,0.0,not run,not run,not run,14902
cts-01,cts-01-clock-tree,66800,clock tree,96.3,0.0,9.9,not run,not run,not measured
cts-03,cts-01-clock-tree,66800,clock tree,34.9,0.0,-2.8,not run,not run,not measured
route-01,route-01-lower-leg-congestion,66800,detailed route (stopped),-208.6,not measured,-55.7,17477,7207,not measured
route-02,route-01-lower-leg-congestion,66800,detailed route (fill failed),-56.1,not measured,3.4,17754,2961,not measured
route-03,route-03-routed,66800,detailed route and fill,-12.2,not measured,10.0,17736,2806,15640
route-04,route-03-routed,66800,detailed route and fill,-0.9,not measured,5.7,19993,2072,not measured
route-06,route-06-regfile-pin-edges,66800,detailed route and fill,-104.1,not measured,-24.9,not measured,2504,not measured
route-07,route-07-depth-72,62580,detailed route and fill,-16.9,-16.9,0.4,9083,0,14827
route-08,route-07-depth-72,62580,detailed route and fill,2.6,0.0,9.9,9061,0,14809
signoff-01,signoff-01-whole,62566,sign-off of route-08,68.7,0.0,-66.3,not measured,63,14700
signoff-02,signoff-02-whole,62566,sign-off of the CI layout of 341312b,59.4,0.0,4.0,not measured,0,14621
extract-01,extract-01-flow-against-signoff,62566,flow extraction of the signoff-02 layout,59.3,0.0,4.0,not measured,0,14621
grid-G,grid-01-ir-drop,62566,detailed route; ECO and fill of grid G,64.2,0.0,4.4,not measured,0,14637
signoff-G,signoff-03-whole,62566,sign-off of the clean build of a8bfb3a,65.1,0.0,4.4,not measured,0,14637
grid-H,grid-01-ir-drop,62566,detailed route; ECO and fill of grid H,65.4,0.0,10.2,not measured,0,14716
signoff-03,signoff-03-whole,62566,sign-off of the clean build of 5cafb52,66.2,0.0,10.2,not measured,0,14716
grid-J,grid-02-feed-lattice,62566,global route of grid J (detailed route stopped at 412 markers),-0.5,not measured,10.0,11437,412,not measured
grid-F1,grid-02-feed-lattice,62566,final layout of grid H with the feed lattice F1 (byte-equal DEF; flow extraction),65.4,0.0,10.2,not measured,0,14716
signoff-04,signoff-04-whole,62566,sign-off of the clean build of 82186a1,66.2,0.0,10.2,not measured,0,14716
signoff-05,signoff-05-whole,62566,sign-off of the clean build of 115bae3,66.2,0.0,10.2,not measured,0,14716
eco-ir-01,eco-ir-01-metal,62566,IR ECO metal on the final layout of release 1.1 (flow extraction),65.4,0.0,10.2,not measured,0,14716
signoff-06,signoff-06-whole,62566,plain sign-off of the clean build of c830ed1,66.2,0.0,10.2,not measured,0,14716
signoff-07,signoff-07-whole,62566,sign-off of the IR ECO on the clean build of 386ac0d (--record),66.1,0.0,10.2,not measured,0,14716
signoff-08,signoff-08-whole,62566,plain sign-off of releases 1.1 and 1.2 (make signoff, make signoff-eco, --release) on the clean build of ebfe985,66.1,0.0,10.2,not measured,0,14716
grade-a0,grade-01-released-flow,61849,1.2 GHz grade: released flow at 833.3 ps; final layout on the flow's extraction,4.6,0.0,9.7,not measured,0,14972
grade-a1,grade-02-useful-skew,61849,1.2 GHz grade: useful skew; routed before the ECO (ECO stopped),19.7,0.0,6.2,not measured,not finished,not measured
grade-a2,grade-03-supply-metal,61849,1.2 GHz grade: supply metal in the grid script; final layout on the flow's extraction,17.6,0.0,9.4,not measured,0,14879
grade-a3,grade-04-halo-row,61849,1.2 GHz grade: straps over the halo row; routed before the ECO (ECO stopped),26.5,0.0,9.1,not measured,5,not measured
grade-a4,grade-05-bank7-column,61849,1.2 GHz grade: final layout on the flow's extraction,17.4,0.0,8.9,not measured,0,14965
signoff-09,signoff-09-whole,61835,1.2 GHz grade: make signoff-1200 with --record on the clean build of 74a1bee (c0ebc29),17.4,0.0,8.9,not measured,0,14855
signoff-10a,signoff-10-whole,61835,1.2 GHz grade: make signoff-1200 and --release on the clean build of 34a83ff,17.4,0.0,8.9,not measured,0,14855
signoff-10b,signoff-10-whole,62566,plain sign-off of releases 1.1 and 1.2 (make signoff; make signoff-eco) on the clean build of 34a83ff,66.1,0.0,10.2,not measured,0,14716
signoff-11,signoff-11-whole,61835,1.2 GHz grade: make signoff-1200 and --release on a clean clone of 7b66f76 with an empty build,17.4,0.0,8.9,not measured,0,14855
clear-1200-a,clear-01-eco,69813,status-and-clear ECO on release 1.3's layout: remap through the full 0x08 decode,-16.9,-56.6,8.9,not measured,0,not measured
clear-1200-b,clear-01-eco,69815,status-and-clear ECO on release 1.3's layout: remap in two SLVT levels (2 slew misses),17.5,0.0,8.9,not measured,0,not measured
clear-1200-c,clear-01-eco,69815,status-and-clear ECO on release 1.3's layout: event gates at their counters (8 slew misses),-27.3,-591.0,8.9,not measured,0,not measured
clear-1200-d,clear-01-eco,69818,status-and-clear ECO on release 1.3's layout: event gates beside their registers with a buffer halfway,17.4,0.0,8.9,not measured,0,not measured
clear-d,clear-01-eco,67994,status-and-clear ECO on release 1.2's layout: event gates beside their registers with a buffer halfway,38.9,0.0,10.2,not measured,0,not measured
clear-e,clear-01-eco,68007,status-and-clear ECO on release 1.2's layout: taps beside the registers read and SLVT counter gates at the D inputs,65.4,0.0,10.2,not measured,0,not measured
clear-1200-e,clear-01-eco,69831,status-and-clear ECO on release 1.3's layout: taps beside the registers read and SLVT counter gates at the D inputs,17.4,0.0,8.9,not measured,0,not measured
signoff-12a,signoff-12-clear,61799,status-and-clear ECO at 1.2 GHz: make signoff-1200-clear with --record on the build of ci-02 (dfe58eb),17.4,0.0,8.9,not measured,0,14864
signoff-12b,signoff-12-clear,62695,status-and-clear ECO at 1.067 GHz: signoff run --record on the development build (2b0a354),66.1,0.0,10.2,not measured,0,14724
select-a,select-01-age-groups,80113,1.067 GHz: one age matrix over 72 entries; stopped at global route,not measured,not measured,not measured,29217,not run,14937
select-b,select-01-age-groups,65740,1.067 GHz: four groups of consecutive positions with metal in the grid; stopped after the ECO,not measured,not measured,not measured,12846,714,13246
select-c,select-01-age-groups,65740,1.2 GHz: four groups of consecutive positions; stopped at global route (30 edges short),not measured,not measured,not measured,18266,not run,13246
select-d,select-01-age-groups,66471,1.2 GHz: groups by position modulo 4 with 22% track reserve; final,43.7,0.0,9.2,0,0,13194
select-e,select-01-age-groups,66471,1.067 GHz: groups by position modulo 4 without added metal; final with one slew violation and IR over 3%,27.1,0.0,9.9,0,0,13194
select-f,select-01-age-groups,66471,1.067 GHz: metal in the grid with 22% track reserve; stopped after the ECO,not measured,not measured,not measured,0,731,13194
select-g,select-01-age-groups,66471,1.067 GHz: third ECO pass and release 1.2's metal after routing; final,27.1,0.0,9.9,0,0,13194
signoff-13a,signoff-13-select,79241,sign-off of mdp_1200 (release 1.5) with --record on the development build: SIGNOFF PASS,44.2,0.0,9.2,not measured,0,9533
signoff-13b,signoff-13-select,83490,sign-off of mdp (release 1.5) with --record on the development build: SIGNOFF FAIL on one clock slew pin,56.2,0.0,7.5,not measured,0,9779
cts-04,cts-02-leaf-span,66471,1.067 GHz: leaf clusters of the clock tree bounded to 40 um; final,46.2,0.0,8.9,0,0,13194
signoff-14a,signoff-14-whole,84119,sign-off of mdp with --record on the development build at c57241c: SIGNOFF FAIL on the stale pending row alone,46.1,0.0,8.8,not measured,0,9806
signoff-14b,signoff-14-whole,84119,plain make signoff (mdp) on a clean clone built from empty: SIGNOFF PASS,46.1,0.0,8.8,not measured,0,9806
signoff-14c,signoff-14-whole,84119,signoff run signoff/mdp.toml --release on the same build: SIGNOFF PASS,46.1,0.0,8.8,not measured,0,9806
signoff-14d,signoff-14-whole,79241,plain make signoff-1200 (mdp_1200) on the same build: SIGNOFF PASS,44.2,0.0,9.2,not measured,0,9533
signoff-14e,signoff-14-whole,79241,signoff run signoff/mdp_1200.toml --release on the same build: SIGNOFF PASS,44.2,0.0,9.2,not measured,0,9533
