run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
place-1,2026-12-25,uncommitted,place,-59.7,-34738.8,-12.5,-,-,13162.2,102836
synth-adders,2026-12-25,uncommitted,synth,205.0,0.0,-,-,-,13152.8,113014
synth-adders-tree,2026-12-25,uncommitted,synth,151.6,0.0,-,-,-,13169.3,113445
place-2,2026-12-25,uncommitted,place,9.7,0.0,-11.5,-,-,14353.9,113447
place-3,2026-12-25,uncommitted,place,9.8,0.0,-11.7,-,-,14883.3,118550
place-4,2026-12-25,uncommitted,place,0.0,0.0,-11.3,-,-,14887.2,118571
place-5,2026-12-25,uncommitted,place,-2.7,-2.7,-11.3,-,-,14879.2,118541
place-6,2026-12-25,uncommitted,place,9.0,0.0,-11.3,-,-,14439.0,114321
place-7,2026-12-25,uncommitted,place,-2.5,-8.3,-11.9,-,-,14673.7,117115
place-8,2026-12-25,efa8adb,place,-2.5,-8.3,-11.9,-,-,14673.7,117115
route-detail-1,2026-12-25,uncommitted,route,-,-,-,0,9 (after pass 21; stopped at pass 53),-,120548
place-9,2026-12-25,8131ee5,place,8.5,0.0,-11.6,-,-,14671.9,117083
cts-2,2026-12-25,8131ee5,cts,10.2,0.0,9.5,-,-,15551.4,124802
route-2,2026-12-25,8131ee5,route,9.4,0.0,5.0,0,0,-,-
eco-1,2026-12-25,2f0b24f,eco,10.0,0.0,2.6,-,0,-,125170
signoff-1,2026-12-25,2f0b24f,signoff,10.0,0.0,2.6,0,0,15591.9,125170
eco-2,2026-12-25,e10e38e,eco,10.0,0.0,2.6,-,0,-,125170
signoff-2,2026-12-25,e10e38e,signoff,10.0,0.0,2.6,0,0,15591.9,125170
place-10,2026-12-25,dd09eca,place,8.5,0.0,-11.6,-,-,14703.0,117793
correlation-1,2026-12-25,dd09eca,route (estimate against extraction),-39.5,-,-,-,-,-,-
views-1,2026-12-25,dd09eca,views,-,-,-,-,-,-,-
place-11,2026-12-25,9c7bbe9,place,10.4,0.0,-11.2,-,-,14575.4,115957
cts-3a,2026-12-25,uncommitted,cts (failed the clock check),10.3,0.0,9.5,-,-,15418.2,123127
cts-3,2026-12-25,a5a00bc,cts,10.0,0.0,9.5,-,-,15417.5,123114
route-4,2026-12-25,a5a00bc,route (stopped in hold repair),-,-,-,0,-,-,-
route-5,2026-12-25,7c525eb,route (stopped in detailed placement),-,-,-,0,-,-,-
ci-1,2026-12-25,7c525eb,ci,-,-,-,-,-,-,-
route-6,2026-12-25,f061b18,route,-59.3,-2970.3,-13.3,0,0,-,-
eco-3,2026-12-25,f061b18,eco,10.0,0.0,-3.9,-,0,-,-
views-2,2026-12-25,2fdf690,views,-,-,-,-,-,-,-
signoff-3,2026-12-25,2fdf690,signoff,10.0,0.0,-0.157,0,0,15682.4,126316
eco-4,2026-12-25,cb83234,eco,-33.2,-33.2,6.9,-,0,-,-
release-1.0,2026-12-26,2ee3c4a,signoff,17.0,0.0,7.4,0,0,15683.3,126327
sram-duty-1,2026-12-26,b801e13,rtl,-,-,-,-,-,-,-
cts-5,2026-12-26,eca8038,cts,9.9,0.0,2.7,-,-,14910.0,117431
correlation-2,2026-12-26,129ed5b,route,-64.8,-3063.3,-10.4,0,-,-,-
scan-en-1,2026-12-26,129ed5b,signoff,301.8,0.0,-6.2,-,-,-,-
power-flow-1,2026-12-26,129ed5b,power,-,-,-,-,-,-,-
route-7,2026-12-26,3286a1d,route,28.2,0.0,-1.6,0,0,-,121775
eco-clock-1,2026-12-26,4dd478c,eco (first part on route-7),28.6,0.0,4.1,-,-,-,-
correlation-3,2026-12-26,3286a1d,route (estimate against extraction on route-7),28.2,0.0,-,0,-,-,-
release-1.1a,2026-12-26,31b1536,signoff,30.8,0.0,-4.2,0,0,15325.1,122001
eco-5,2026-12-26,cc0539f,eco (second part on release-1.1a),30.8,0.0,6.0,-,0,-,-
release-1.1,2026-12-27,9f7ae13,signoff,30.7,0.0,5.7,0,0,15326.8,122025
drc-seeds-1,2026-12-27,9f7ae13,drc (further seeds on release-1.1),-,-,-,-,0,-,-
eco-6,2026-12-27,b7e541a,signoff (from the ECO stage on release-1.1's routed database),30.5,0.0,8.2,-,0,15327.9,122040
hold-chains-1,2026-12-27,9f7ae13,report (hold buffer chains on release-1.1 and on release-1.0 rebuilt to its routing stage),-,-,-,-,-,-,-
spares-1,2026-12-27,690c095,place (spare groups),10.1,0.0,-11.3,-,-,14346.6,113051
spares-1,2026-12-27,690c095,cts (spare groups),10.1,0.0,9.6,-,-,15176.0,119987
spares-1,2026-12-27,690c095,route (detailed; extracted before the ECO),24.9,0.0,3.9,0,0,-,-
spares-1,2026-12-27,b2d9691,eco (stopped: 497 router markers after the scan_en tree was routed again),26.6,0.0,6.1,-,497,-,-
spares-1,2026-12-27,9a4e63e,eco (fourth try: three stops on DRT-1231; stopped by hand in its fourth attempt to free memory for the release run),-,-,-,-,-,-,-
release-1.2a,2026-12-27,9a4e63e,route (detailed; extracted before the ECO; 1 marker left),28.4,0.0,3.1,0,1,-,-
release-1.2a,2026-12-27,8b4fbbb,eco (stopped: 526 router markers after five attempts),25.0,0.0,7.6,-,526,-,-
eco-7,2026-12-28,4c7dfe0,eco (development: joined cut ends; no DRT-1231 in the first pass; 237 markers; stopped by hand in the second pass),-,-,-,-,-,-,-
release-1.2,2026-12-28,4c7dfe0,signoff (attempt 3: six nets open after the join; SIGNOFF FAIL on routing lvs parasitics slack),24.9,0.0,-1.1,-,10,15552.4,124039
release-1.2,2026-12-28,c995a42,signoff (attempt 4: SIGNOFF FAIL on slack alone; hold -1.1 ps at FF on scan_in[1] to a scan input),24.9,0.0,-1.1,-,0,15552.4,124039
release-1.2,2026-12-28,b3d8c57,signoff (attempt 5: SIGNOFF PASS; 28 of 28 project steps; the release run of 1.2; 04:14 to 06:00),24.9,0.0,6.6,-,0,15553.4,124053
sram-derate-1,2026-12-28,uncommitted (the SDCs of dcb1658),timing group on release 1.2's archive with the SRAM's checks derated (SIGNOFF PARTIAL; 8 of 8 checks passed; hold +6.1 ps at FF; no change called for),24.9,0.0,6.1,-,-,15553.4,124053
release-1.2b,2026-12-28,dcb1658,signoff of release 1.2's archived layout with the SRAM's checks derated (SIGNOFF PASS; 26 of 26 project steps; 17:11 to 18:52),24.9,0.0,6.1,-,0,15553.4,124053
rebuild-1,2026-12-28,c74f2ef,eco (development: make signoff of every stage with the SRAM's checks derated; 0 router markers; 32 ECO buffers; ended by the session in the ECO's detailed route),22.6,0.0,-2.6,-,0,-,-
rebuild-2,2026-12-29,3b990a0,signoff (development: make signoff of every stage with the SRAM's checks derated; SIGNOFF PASS; 27 of 27 project steps; 14:42 to 19:58; not archived),25.6,0.0,7.7,-,0,15553.3,124061
