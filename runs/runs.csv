run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
garmisch_wbm-synth-1,garmisch_wbm,synthesis,-195.0,-100124.3,,,,20248.1
garmisch_wbm-place-1,garmisch_wbm,placed,32.0,0.0,6.6,,,13110.8
garmisch_wbm-synth-2,garmisch_wbm,synthesis,-184.2,-74229.5,,,,21495.8
garmisch_wbm-place-2,garmisch_wbm,placed,-400.6,-24038.4,1.7,,,14276.4
merge_bank-synth-1,merge_bank,synthesis,0,,,,,5474.3
merge_bank-place-1,merge_bank,placed,37.4,0.0,8.4,0,,6718.7
garmisch_wbm-synth-3,garmisch_wbm,synthesis,-388.3,-34053.4,,,,21422.9
garmisch_wbm-place-3,garmisch_wbm,placed,43.7,0.0,30.3,,,14320.5
garmisch_wbm-synth-4,garmisch_wbm,synthesis,-331.9,-80944.0,,,,21393.6
garmisch_wbm-place-4,garmisch_wbm,placed,-60.9,-293.1,26.7,,,14204.6
garmisch_wbm-cts-1,garmisch_wbm,clock tree trial (stock tree),-127.6,-14021.9,-335.2,,,
garmisch_wbm-cts-2,garmisch_wbm,clock tree trial (stock tree),-148.6,-909.4,-64.2,,,
garmisch_wbm-synth-5,garmisch_wbm,synthesis,-184.4,-102880.8,,,,21414.9
garmisch_wbm-place-5,garmisch_wbm,placed,-59.3,-492.9,26.6,,,14265.2
merge_bank-synth-2,merge_bank,synthesis,2,,,,,4971.0
merge_bank-place-2,merge_bank,placed,9.5,0.0,8.1,,,6115.5
merge_bank-views-1,merge_bank,trial views (SS),39.0,,,,,
garmisch_wbm-synth-6,garmisch_wbm,synthesis,-279.1,-157365.5,,,,20227.8
garmisch_wbm-place-6,garmisch_wbm,placed,-344.7,-9491.4,20.4,,,14560.9
garmisch_wbm-synth-7,garmisch_wbm,synthesis,-231.4,-197150.4,,,,20428.1
garmisch_wbm-place-7,garmisch_wbm,placed,-1367.9,-4074.5,21.1,,,14910.6
garmisch_wbm-place-8,garmisch_wbm,placed,-143.6,-3784.9,21.8,,,14786.9
garmisch_wbm-synth-8,garmisch_wbm,synthesis,-372.8,-447934.8,,,,20485.3
garmisch_wbm-place-9,garmisch_wbm,placed,-180.2,-4295.1,20.3,,,14763.3
garmisch_wbm-place-10,garmisch_wbm,placed,0.0,0.0,21.4,,,14852.3
garmisch_wbm-place-11,garmisch_wbm,placed,29.4,0.0,10.1,,,14973.3
garmisch_wbm-cts-3,garmisch_wbm,clock tree (trial views) stopped in repair,,,,,,
garmisch_wbm-cts-4,garmisch_wbm,clock tree (trial views) stopped in repair,,,,,,
garmisch_wbm-cts-5,garmisch_wbm,clock tree (stand-in views) stopped in repair,,,,,,
garmisch_wbm-cts-6,garmisch_wbm,clock tree (stand-in views),-39.5,-14888.5,10.0,,,15779.1
garmisch_wbm-grt-1,garmisch_wbm,global route (stopped on overflow),,,,50004,,
merge_bank-cts-1,merge_bank,clock tree,0.8,0.0,-8.1,,,6416.9
merge_bank-route-1,merge_bank,routed (stopped in repair),0.9,,-7.6,,8,
merge_bank-route-2,merge_bank,routed,0.1,0.0,10.1,,0,6548.5
merge_bank-route-3,merge_bank,routed,0.6,0.0,10.2,,0,6500.0
merge_bank-route-4,merge_bank,routed,1.0,0.0,10.5,,0,6511.6
merge_bank-route-5,merge_bank,routed,1.2,0.0,10.3,,0,
merge_bank-route-6,merge_bank,routed,2.4,0.0,9.6,,0,
garmisch_wbm-place-12,garmisch_wbm,placed (queue row on the south edge),-22.9,,8.2,,,
garmisch_wbm-cts-7,garmisch_wbm,clock tree (bank feeds late; stopped in repair),,,,,,
merge_bank-signoff-5,merge_bank,whole sign-off PASS,4.5,,8.4,,0,6519.2
garmisch_wbm-cts-8,garmisch_wbm,clock tree (tree buffers before the bank muxes; stopped),-77.0,,8.5,,,
garmisch_wbm-cts-9,garmisch_wbm,clock tree,-45.5,-12594.7,10.0,,,16041.3
garmisch_wbm-grt-3,garmisch_wbm,global route (bank edge band taken as channel),-597.9,-938694.7,-57.8,69610,,18469.2
garmisch_wbm-route-3,garmisch_wbm,routed (stopped; far from closing),,,,,586753,
merge_bank-signoff-6,merge_bank,whole sign-off PASS (GDS without timestamps),4.5,,8.4,,0,6519.2
garmisch_wbm-place-13,garmisch_wbm,placed (abstract blocked but for its pins),-23.5,-5234.9,8.0,,,15023.1
garmisch_wbm-cts-10,garmisch_wbm,clock tree,-74.0,-50504.6,4.6,,,15735.4
garmisch_wbm-grt-4,garmisch_wbm,global route with repair,-428.8,-840742.9,-10.5,217,,18412.8
garmisch_wbm-route-4,garmisch_wbm,routed (does not close),,,,,550653,
garmisch_wbm-final-1,garmisch_wbm,final and GDS,-95.3,-1083.3,-37.1,,,
garmisch_wbm-signoff-1,garmisch_wbm,whole sign-off FAIL (stopped in DRC),,,,,550653,
garmisch_wbm-place-14,garmisch_wbm,placed (30% density, strips around the banks blocked),-195.6,-103142.0,20.5,0,,15403.5
garmisch_wbm-cts-11,garmisch_wbm,clock tree,-224.8,-207028.9,4.5,,,16352.2
garmisch_wbm-grt-5,garmisch_wbm,global route with repair,-176.8,-246822.9,5.5,0,,
garmisch_wbm-route-5,garmisch_wbm,routed (closed),-138.3,-92201.7,11.2,,0,17938.7
garmisch_wbm-final-2,garmisch_wbm,final and GDS,,,,,0,
garmisch_wbm-timing-1,garmisch_wbm,sign-off timing only (setup -125.9 SS; shift hold at lockups),-125.9,,-6729.3,,0,
garmisch_wbm-signoff-2,garmisch_wbm,whole sign-off (stopped in DRC and the timing audit),-125.9,,-6729.3,,0,
garmisch_wbm-ir-1,garmisch_wbm,sign-off power and drop only (drop VDD 11.69%; VSS 6.76%),,,,,,
garmisch_wbm-drc-1,garmisch_wbm,sign-off DRC only on final-2 (354 of 1770 windows; no rule beyond the stock ones),,,,,0,
garmisch_wbm-place-15,garmisch_wbm,placed (mesh pins in the middle of the south edge; rejected),-233.5,-169165.7,21.1,,,
garmisch_wbm-cts-12,garmisch_wbm,clock tree (mesh pins in the middle),-274.8,-408183.3,1.8,,,
garmisch_wbm-grt-6,garmisch_wbm,global route with design repair (mesh pins in the middle),-322.3,-426256.9,2.6,0,,
garmisch_wbm-place-16,garmisch_wbm,placed (280 ps slew aim; port nets held),-199.3,-110128.7,20.6,,,
garmisch_wbm-cts-13,garmisch_wbm,clock tree,-215.4,-232972.1,2.4,,,
garmisch_wbm-grt-7,garmisch_wbm,global route with design repair,-199.3,-222803.1,2.2,0,,
garmisch_wbm-place-17,garmisch_wbm,placed (mesh pins in the middle; tracker and arbiter region dropped by the scan swap; void),-260.6,,21.0,,,
garmisch_wbm-synth-9,garmisch_wbm,synthesis with the queue's decisions taken for each ready pair (67081 cells),,,,,,
garmisch_wbm-place-18,garmisch_wbm,placed (mesh pins in the middle; tracker and arbiter region; queue change; rejected),-282.6,-526360.3,9.7,,,
garmisch_wbm-place-19,garmisch_wbm,placed (queue change; port nets held),-178.9,-75376.3,9.3,,,
garmisch_wbm-place-20,garmisch_wbm,placed (queue change; port buffers held),-197.3,-32016.0,9.2,,,
garmisch_wbm-cts-14,garmisch_wbm,clock tree,-199.7,-131264.7,9.2,,,
garmisch_wbm-grt-8,garmisch_wbm,global route with design repair (10271 nets buffered),-266.0,-122292.5,3.4,0,,
garmisch_wbm-grt-9,garmisch_wbm,global route without design repair,-131.9,-63029.5,1.6,0,,
garmisch_wbm-route-6,garmisch_wbm,routed (closed),-44.6,-6349.2,11.8,,0,
garmisch_wbm-final-3,garmisch_wbm,final and GDS,,,,,0,
garmisch_wbm-timing-2,garmisch_wbm,sign-off timing only (setup -66.5 SS; shift hold -75.2 at scan_in),-66.5,,-75.2,,0,
garmisch_wbm-route-7,garmisch_wbm,routed with the fine M8 and M9 mesh (closed),-76.1,,3.5,,0,
garmisch_wbm-final-4,garmisch_wbm,final and GDS with the fine mesh,,,,,0,
garmisch_wbm-ir-2,garmisch_wbm,sign-off power and drop only on final-4 (drop VDD 3.24%; VSS 3.24%),,,,,,
garmisch_wbm-ir-3,garmisch_wbm,sign-off power and drop only on final-4 with each bump fed over its 16 um pad (drop VDD 2.77%; VSS 2.71%),,,,,,
garmisch_wbm_shift-ir-1,garmisch_wbm,sign-off power and drop only on final-4 in the shift variant with each bank at its shift power (71.4 mW; drop VDD 0.40%; VSS 0.39%),,,,,,
garmisch_wbm-place-21,garmisch_wbm,placed (layout SDC with scan_en free; SLVT feeds),-202.9,-89771.9,-3.3,,,15543.9
garmisch_wbm-cts-15,garmisch_wbm,clock tree (feeds balanced as routed; one delay buffer ahead of the top's tree),-219.3,-101758.1,1.3,,,16855.1
garmisch_wbm-grt-10,garmisch_wbm,global route,-181.6,-91756.5,3.7,0,,17356.8
garmisch_wbm-route-8,garmisch_wbm,routed (closed),-115.3,-17953.2,4.1,,0,17627.5
garmisch_wbm-timing-3,garmisch_wbm,sign-off slack and electrical only on route-8 (setup -128.3 SS; shift hold -13.1 FF; electrical pass),-128.3,,-13.1,,,
garmisch_wbm-synth-10,garmisch_wbm,synthesis with the tracker's lookup hits registered (71575 cells),,,,,,21055.0
garmisch_wbm-place-22,garmisch_wbm,placed (registered lookups; as place-21),-256.1,-15401.4,3.5,,,16195.2
garmisch_wbm-cts-16,garmisch_wbm,clock tree,-291.8,-152836.5,4.7,,,17296.5
garmisch_wbm-grt-11,garmisch_wbm,global route,-219.4,-165496.6,6.3,0,,17634.7
garmisch_wbm-route-9,garmisch_wbm,routed with via resistance in extraction (closed),-134.5,-52066.4,11.2,,0,17918.1
garmisch_wbm-timing-4,garmisch_wbm,sign-off slack and electrical only on route-9 (setup -152.3 SS; shift hold -10.1 FF; electrical pass),-152.3,,-10.1,,,
garmisch_wbm-place-23,garmisch_wbm,placed (tracker and arbiter region in the middle),-249.2,-38410.9,-3.2,,,16368.2
garmisch_wbm-cts-17,garmisch_wbm,clock tree (region),-188.3,-140598.4,1.0,,,17365.1
garmisch_wbm-grt-12,garmisch_wbm,global route (region),-249.5,-286157.4,1.6,,,18531.2
garmisch_wbm-route-10,garmisch_wbm,routed (region; ingress to bank 0 paths at -290; rejected),-324.2,-159595.8,2.4,,0,18838.2
garmisch_wbm-final-7,garmisch_wbm,final and GDS from commit 67fe3aa (the same DEF as route-9's final),,,,,0,
garmisch_wbm-signoff-3,garmisch_wbm,whole sign-off on final-7 (see runs/garmisch_wbm_fourth_pass.rst),-152.3,,-10.1,,,
garmisch_wbm-synth-11,garmisch_wbm,synthesis trial with a copy of the tracker's entry addresses for each bank's offer (74824 cells; not committed),,,,,,21940.6
garmisch_wbm-place-24,garmisch_wbm,placed (offer copies trial),-170.5,-40105.5,-2.7,,,17233.9
garmisch_wbm-cts-18,garmisch_wbm,clock tree (offer copies trial),-191.7,-144735.2,1.5,,,18271.7
garmisch_wbm-grt-13,garmisch_wbm,global route (offer copies trial),-169.7,-115602.3,7.1,0,,19242.3
garmisch_wbm-route-11,garmisch_wbm,routed (offer copies trial; closed),-74.9,-28749.1,9.9,,0,19549.9
garmisch_wbm-timing-5,garmisch_wbm,sign-off slack and electrical only on route-11 (setup -94.1 SS; shift hold -36.0 FF),-94.1,,-36.0,,,
merge_bank-signoff-7,merge_bank,whole sign-off PASS on commit d303899 (with --record),4.5,,8.4,,0,6519.2
garmisch_wbm-signoff-4,garmisch_wbm,whole sign-off on final-7 (commit 9d3152b) stopped by the out-of-memory killer after 14 minutes; no verdict,,,,,,
garmisch_wbm_shift-ir-2,garmisch_wbm,sign-off power and drop only on final-7 in the shift variant (69.7 mW; drop 0.39%; FAIL only on the functional pending rows),,,,,,
merge_bank-views-2,merge_bank,views timed from the extraction read back as SPEF (SS clock tree path 150 to 184 ps against 96 to 137 ps),,,,,,
garmisch_wbm-place-25,garmisch_wbm,placed (offer copies with regions made before the scan swap; copies left beside the tracker),,,,,,
garmisch_wbm-place-26,garmisch_wbm,placed (offer copies in regions; views with wires; fast clock cells; four threads),-81.8,,,,,
garmisch_wbm-place-27,garmisch_wbm,placed (no offer copies; views with wires; fast clock cells; four threads),-337.3,,,,,
garmisch_wbm-route-12,garmisch_wbm,routed (place-26 at four threads),-93.8,-35381.8,6.4,,0,19909.0
garmisch_wbm-timing-6,garmisch_wbm,sign-off slack and electrical only on route-12 (setup -102.3 SS; hold met in every mode),-102.3,-23910.0,3.6,,,
garmisch_wbm-eco-1,garmisch_wbm,hold ECO on a copy of final-7 then sign-off slack electrical routing (10 buffers; shift hold FF +8.6),-152.3,,8.6,,0,
garmisch_wbm-final-8,garmisch_wbm,routed and finished from commit 1047176 at eight threads (ECO 2 buffers; reports with wires),-94.2,-35816.3,6.5,,0,
garmisch_wbm-timing-7,garmisch_wbm,sign-off slack and electrical on final-8 (setup -102.3 SS; hold met in every mode; the routing group's deck was killed for memory),-102.3,-23910.0,3.6,,,
garmisch_wbm-audit-1,garmisch_wbm,timer audit only on final-7 with three times the time limit; stopped after 122 minutes with 2579 ports done before and 340 after,,,,,,
garmisch_wbm-signoff-5,garmisch_wbm,whole sign-off OPEN on final-7 (commit 9d3152b; with --record; every miss pending),-152.3,-54040.0,-10.1,,0,17668.7
garmisch_wbm-final-9,garmisch_wbm,routed and finished with the copy regions' own clock gates (latest top register 560.3 ps in the route report),-63.7,,8.2,,0,
garmisch_wbm-timing-8,garmisch_wbm,sign-off slack and electrical on final-9 (setup -54.0 SS; shift hold -0.05 FF at one scan hop),-54.0,-23060.0,-0.05,,,
garmisch_wbm-final-10,garmisch_wbm,final-9 with two scan inputs mended at a 10 ps margin in the ECO,-63.7,,10.2,,0,
garmisch_wbm-timing-9,garmisch_wbm,sign-off slack and electrical on final-10 (setup -54.0 SS; shift hold -0.05 FF at the same hop),-54.0,-23060.0,-0.05,,,
garmisch_wbm-final-11,garmisch_wbm,final-10 with every scan input under 25 ps buffered in the ECO (999 buffers; commit ed3a699),-63.8,,16.4,,0,
garmisch_wbm-timing-10,garmisch_wbm,sign-off slack and electrical on final-11 (setup -54.0 SS; hold met in every mode and corner),-54.0,-23060.0,,,,
garmisch_wbm-ir-4,garmisch_wbm,sign-off power and drop only on final-11 (459.9 mW; drop VDD 2.77%; VSS 2.71%),,,,,,
garmisch_wbm-lvs-1,garmisch_wbm,sign-off equivalence LVS and structure only on final-11 (all pass),,,,,,
garmisch_wbm_shift-ir-3,garmisch_wbm,sign-off power and drop only on final-11 in the shift variant (72.5 mW; drop 0.40%; FAIL only on the functional pending rows),,,,,,
garmisch_wbm-sta-1,garmisch_wbm,OpenSTA read of final-11's sign-off netlist and SS parasitics with the bank's view (make top-worst-endpoints; 1066 failing endpoints by family in runs/garmisch_wbm_rtl_timing.rst),-53.9,,,,,
garmisch_wbm-synth-12,garmisch_wbm,synthesis with the port stages; one-hot pick; release words; registered ingress hold; capture controller root (75099 cells),,,,,,22204.7
garmisch_wbm-synth-13,garmisch_wbm,synthesis with the read bypass of the outbound queue on commit 1f223fb (76804 cells),,,,,,22697.0
merge_bank-synth-3,merge_bank,synthesis of commit 3b493fa before the tag check bits (27572 cells),3,,,,,4976.3
merge_bank-synth-4,merge_bank,synthesis with the tag check bits on commit 6a2966e (28759 cells),1,,,,,5117.7
merge_bank-spef-1,merge_bank,route-stage reports of the merge_bank-route-6 layout timed from its own SPEF (without the wires they read +2.4 and +9.6),1.4,0.0,9.4,,,
merge_bank-pdn-trial-1,merge_bank,routed with M7 straps every 2.7 um cut into pins 4.8 um long every 5 um (1350 a net); the straps' ends 9 nm past the die left 100 router markers,4.2,0.0,10.1,,100,
merge_bank-pdn-trial-2,merge_bank,trial-1 with the M7 straps trimmed to the die (route figures timed from SPEF),4.2,0.0,10.1,,0,
merge_bank-pdn-ir-1,merge_bank,sign-off power drop and routing only on pdn-trial-2 (84.67 mW; drop VDD 0.45% and VSS 0.41% at the tag arrays; routing pass; -j 2),,,,,0,
merge_bank_shift-pdn-ir-1,merge_bank,sign-off power and drop only on pdn-trial-2 in the shift variant (11.97 mW; drop 0.06% and 0.05%; -j 2),,,,,,
garmisch_wbm-pdn-trial-1,garmisch_wbm,top on the bank views of merge_bank-pdn-trial-1 with M8 pairs through the bank pins and a via at each pin middle; SRAM grid unchanged; four threads,-129.2,-38659.6,9.8,,0,
garmisch_wbm-pdn-drop-1,garmisch_wbm,open drop analysis of final-11 on DEF with the sign-off's resistances feeds and powers (reproduces 2.77% and 17.5 mV at u_bank1),,,,,,
garmisch_wbm-pdn-drop-2,garmisch_wbm,open drop analysis of the pdn-trial-1 placement (VDD 1.77% at the queue SRAMs 11.1 mV; VSS 1.66%; banks 1.3 mV),,,,,,
garmisch_wbm-pdn-drop-3,garmisch_wbm,as drop-2 with M5 M6 and M7 straps over the queue SRAMs and a halo of 0.5 um (VDD 1.27%; VSS 1.62% on the rail below the SRAMs without vias),,,,,,
garmisch_wbm-pdn-drop-4,garmisch_wbm,as drop-2 with M5 and M7 straps over the queue SRAMs and a halo of 0.3 um (VDD 1.39%; VSS 1.37%),,,,,,
garmisch_wbm-pdn-drop-5,garmisch_wbm,as drop-2 with M5 M6 and M7 straps over the queue SRAMs and a halo of 0.3 um (VDD 1.27%; VSS 1.26%),,,,,,
garmisch_wbm-pdn-trial-2,garmisch_wbm,top on the views of merge_bank-pdn-trial-2 with the grid of drop-5; four threads,-109.9,-16800.9,14.2,,0,
garmisch_wbm-pdn-ir-1,garmisch_wbm,sign-off power and drop on pdn-trial-2 with the bank's partial run in build/signoff/merge_bank; the banks counted at 0 W so the run was stopped,,,,,,
garmisch_wbm-pdn-ir-2,garmisch_wbm,sign-off power and drop only on pdn-trial-2 with the banks at the 84.74 mW of merge_bank-signoff-7 (459.8 mW; drop VDD 1.68% and VSS 1.59% at clkbuf_7_7__f__027462_ beside a queue SRAM),,,,,,
garmisch_wbm-pdn-drop-6,garmisch_wbm,open drop analysis of pdn-trial-2 with the core grid's M5 every 2.7 um and the powers of pdn-ir-2 (VDD 1.34% and VSS 1.32% at the queue SRAMs; the clock buffer 7.4 mV),,,,,,
garmisch_wbm-pdn-trial-3,garmisch_wbm,pdn-trial-2 with the core grid's M5 every 2.7 um; four threads,-151.2,-20231.5,5.5,,0,
garmisch_wbm-pdn-ir-3,garmisch_wbm,sign-off power and drop only on pdn-trial-3 (459.0 mW; drop VDD 1.34% and VSS 1.32% at the queue SRAMs; pass; FAIL only on the pending drop rows),,,,,,
garmisch_wbm_shift-pdn-ir-1,garmisch_wbm,sign-off power and drop only on pdn-trial-3 in the shift variant (72.1 mW; drop 0.20% and 0.18%),,,,,,
garmisch_wbm-pdn-timing-1,garmisch_wbm,sign-off slack electrical and routing only on pdn-trial-3 (setup -136.7 SS from u_ingress1 into u_bank0 request pins; 1184 endpoints; hold met; electrical and routing pass),-136.7,-21670.0,8.8,,0,
merge_bank-signoff-8,merge_bank,whole sign-off of the bank with the tag check bits and short supply pins; stopped after slew (82 scan enable pins at up to 0.40 ns) and setup (-1.2 ps) failed,-1.2,,,,,
merge_bank-fix-1,merge_bank,sign-off slack and electrical with the route stage's scan enable repair (138.24 um core; both pass),1.4,,7.0,,,
merge_bank-signoff-9,merge_bank,whole sign-off on commit cef0dba; every group passes but goals (die 19110 um2 against 18800),,,,,,
merge_bank-se-1,merge_bank,sign-off slack and electrical with the core held at 136.08 um (57 endpoints miss),-1.9,,10.5,,,
merge_bank-se-2,merge_bank,as se-1 with the routed repair aiming at +3 ps and keeping any gain,-0.8,,9.9,,,
merge_bank-se-3,merge_bank,as se-2 aiming at +6 ps,-1.0,,10.0,,,
merge_bank-se-4,merge_bank,as se-2 with a hold margin of 8 ps (slack and electrical pass),0.7,0.0,8.3,,,
merge_bank-signoff-10,merge_bank,whole sign-off of se-4's layout on commit 35aa757 (SIGNOFF PASS; 28745 cells; die 18525 um2; 85.6 mW),0.7,0.0,8.3,,0,
garmisch_wbm-audit-2,garmisch_wbm,OpenSTA measurement of the timer audit on final-11 at SS in func (stored paths; search times; three emulated RTL changes; make audit-measure),-53.9,-22982.4,,,,
garmisch_wbm-trial-1,garmisch_wbm,private layout of commit f1368ad (port handshakes; one-hot pick; release words; ingress hold; capture root) with the bank of merge_bank-route-6; routed figure from the flow,-71.2,-3358.0,7.6,,,21002.2
garmisch_wbm-final-12,garmisch_wbm,layout of commit 72207dc with the tag check bank (merge_bank-se-4 layout); divider on its own feed; short bank pins; flow figures after the hold ECO,-145.4,-4615.2,7.8,,,76801.8
garmisch_wbm-timing-11,garmisch_wbm,sign-off slack and electrical on final-12 (setup -161.3 SS; -4.6 TT; shift -143.3; test_mode net 3.3 ns slew; hold met),-161.3,-6995.0,7.8,,,
garmisch_wbm-ir-5,garmisch_wbm,sign-off power and drop on final-12; ERROR: the workload run hangs on the final netlist,,,,,,
garmisch_wbm-gates-1,garmisch_wbm,sign-off gate-level runs on final-12 (stopped; synthesized netlist 33 of 33 ended runs pass; final netlist fails every ended run),,,,,,
garmisch_wbm-equiv-2,garmisch_wbm,sign-off equivalence of final-12 (FAIL: axi_clk_out differs; 68 AXI4-Lite registers on another clock; a loop through axi_clk_out),,,,,,
garmisch_wbm-synth-14,garmisch_wbm,synthesis with the ingress slots on commit a09dc18 (78236 cells),,,,,,23181.1
garmisch_wbm-synth-15,garmisch_wbm,synthesis of commit cdc92dc as the reference for the memory path changes (77482 cells),,,,,,22755.8
garmisch_wbm-synth-16,garmisch_wbm,synthesis with the payload loaded after the take; mcd_ port register on ready; open count from the registered acceptance; pointer by the pick (78000 cells; commit 13c559b),,,,,,22819.4
garmisch_wbm-final-13,garmisch_wbm,layout of commit 72d2559 (RTL of final-12): AXI4-Lite mux net renamed off the port's name; test mode nets repaired at placement with case analysis lifted; flow figures after the hold ECO,-77.1,-9056.6,4.0,,,76801.8
garmisch_wbm-timing-12,garmisch_wbm,sign-off slack and electrical on final-13 (setup -63.8 SS func and capture; shift -124.1 at the core gate's enable; TT met; hold met; electrical met),-63.8,-6175.0,4.4,,,
garmisch_wbm-equiv-3,garmisch_wbm,sign-off equivalence of final-13 (FAIL: u_capture.state[0] and state[1] next states; loop and AXI4-Lite clocks mended),,,,,,
garmisch_wbm-ir-6,garmisch_wbm,sign-off power and drop on final-13 (126.4 mW func SS; drop 1.35% VDD and 1.32% VSS against 1.6%; pass),,,,,,
garmisch_wbm-checks-13,garmisch_wbm,own checks on final-13 with timing-12's parasitics (skew 53.5 ps SS and 85.8 FF over 68375 registers; core insertion 560.1; AXI4-Lite 694.1; flat setup -67.6 SS func and -108.9 shift; stagger 1385.1 and 873.2; chains 8 x 3122),,,,,,
merge_bank_shift-signoff-10,merge_bank,sign-off power and drop in the shift variant on the layout of merge_bank-signoff-10 (12.1 mW; drop 0.07%; pass),,,,,,
garmisch_wbm-final-14,garmisch_wbm,layout of commit 5c8fa86 (ingress slots without the memory path changes); flow figures after the hold ECO; worst paths between u_bank0 and the tracker and slots at the east end,-70.6,-25132.3,12.3,,,
garmisch_wbm_shift-ir-6,garmisch_wbm,sign-off power and drop in the shift variant on final-13 (73.2 mW; drop 0.21% VDD and 0.23% VSS; pass),,,,,,
garmisch_wbm-fn-merged,garmisch_wbm,sign-off function checks on commit 653c9d3 with the ingress slots and memory path changes (pass; workload 986.7 at L = 20; 653.3 at L = 60),,,,,,
garmisch_wbm-final-15,garmisch_wbm,trial of commit de2c1b0 (ingress slots and memory path changes with the ingress and crossbar in a region midway between the banks); stopped at global route with congestion (9878 nets across a band of 8167 tracks); tree stage WNS -158.5,-158.5,-70945.4,2.0,,,
garmisch_wbm-final-16,garmisch_wbm,layout of commit 34ebcb0 (ingress slots and memory path changes); tracker and arbiter drawn east to the ingress; worst u_bank0/mop_addr to the tracker's slot matches through ten slew buffers; flow figures after the hold ECO,-358.1,-135299.4,11.9,,,
garmisch_wbm-final-17,garmisch_wbm,trial of commit 11408f4 (final-16 with the tracker and arbiter in a region midway between the banks); stopped after global route: the lookup hit crossed to the ingress and the grant's select back to bank 0,-444.7,-528260.3,-22.4,,,
garmisch_wbm-final-18,garmisch_wbm,layout of commit 2b7eb67 (ingress slots; memory path changes; request stage); flow figures after the hold ECO,-16.0,-189.1,10.6,,,
garmisch_wbm-timing-13,garmisch_wbm,sign-off equiv slack and electrical on final-18 (setup -19.0 SS func and capture from u_bank0/mop_addr to u_tracker.entry_valid; shift -101.7 behind an exception pattern that matched nothing; equivalence pass),-19.0,-238.9,6.9,,,
garmisch_wbm-trial-2,garmisch_wbm,trial of the ingress slots and the request stage without the memory path changes (branch off commit 2b7eb67); flow figures after the hold ECO,0.0,0.0,12.8,,,
garmisch_wbm-timing-14,garmisch_wbm,sign-off equiv slack and electrical on trial-2 (setup -9.6 SS on one endpoint u_arbiter.op_rmw to u_bank0/mop_grant; equivalence pass),-9.6,-9.6,6.9,,,
garmisch_wbm-final-19,garmisch_wbm,final-18's routed database through the ECO with setup repair (commit f282033); flow figures after the ECO,-15.4,-178.6,10.6,,,
garmisch_wbm-timing-15,garmisch_wbm,sign-off equiv slack and electrical on final-19 (setup -18.4 SS func and capture over 16 endpoints; shift met; electrical met; hold +7.1),-18.4,-230.0,7.1,,,
garmisch_wbm-equiv-4,garmisch_wbm,sign-off equivalence of final-19 (every output register clock reset and macro input proved; no loop),,,,,,
garmisch_wbm-audit-3,garmisch_wbm,sign-off audit alone on final-13 at patience 5 (one session at a time; func SS 64 and 62 minutes for its two passes; stopped in capture; no verdict),,,,,,
garmisch_wbm-ir-7,garmisch_wbm,sign-off power and drop on final-19 (133.6 mW func SS; drop 1.36% VDD and 1.33% VSS; pass),,,,,,
garmisch_wbm_shift-ir-7,garmisch_wbm,sign-off power and drop in the shift variant on final-19 (72.9 mW; drop 0.22% VDD and 0.25% VSS; pass),,,,,,
garmisch_wbm-checks-19,garmisch_wbm,own checks on final-19 with timing-15's parasitics (flat setup -15.2 SS func and capture; skew 79.5 SS and 102.6 FF over 72254 registers; core insertion 566.1; AXI4-Lite 669.3; stagger 1426.0 and 896.9; SLVT 15.2% top; chains 8 x 3606 to 3607; drop 2.30% at 1.25 times peak; fail: flat timing and FF skew),,,,,,
garmisch_wbm-audit-4,garmisch_wbm,sign-off audit alone on final-19 at patience 5 (first 494 ports of the functional mode's session at 1.07 s a port; stopped; no verdict),,,,,,
garmisch_wbm-final-20,garmisch_wbm,layout of the RTL of commit e5f1f92 (offer address buffers and grant AND cells in the copy regions) with the tree stage of commit 26286b0 (control root balanced at SS and FF) and the ECO before its bank pin padding; flow figures after the ECO,0.0,0.0,11.5,,,
garmisch_wbm-timing-16,garmisch_wbm,sign-off equiv slack and electrical on final-20 (setup met in every mode and corner; +2.5 ps at SS; hold -0.6 ps at FF on 6 of bank 3's request pins),2.5,0.0,-0.6,,,
garmisch_wbm-final-21,garmisch_wbm,final-20's routed database through the ECO of commit 26286b0 (140 bank request pins padded at FF; 1140 buffers added),0.0,0.0,11.5,,,
garmisch_wbm-timing-17,garmisch_wbm,sign-off equiv slack and electrical on final-21 (every timing item passes; setup +2.4 ps at SS; hold +1.7 ps at FF; only the two setup pending rows fail as stale),2.4,0.0,1.7,,,
garmisch_wbm-ir-8,garmisch_wbm,sign-off power and drop on final-21 (474.6 mW func SS with each bank at 85.57 mW of its own run; drop 1.36% VDD and 1.33% VSS; pass),,,,,,
garmisch_wbm-checks-21,garmisch_wbm,own checks on final-21 with timing-17's parasitics (flat timing met in every mode; skew 71.2 SS and 63.7 FF over 72254 registers; core insertion 579.2; AXI4-Lite 696.1; stagger 1407.4 and 890.4; SLVT 11.15% top; chains 8 x 3606 to 3607; all pass),,,,,,
garmisch_wbm-scan-shift-21,garmisch_wbm,scan shift simulation on timing-17's netlist of final-21 and merge_bank-signoff-10's bank netlist with chain definitions traced from both routed DEFs (40 chains; 360993 scan_out bits at SS and at FF; 0 mismatches; captured state equal at both corners; pass),,,,,,
garmisch_wbm_shift-ir-8,garmisch_wbm,sign-off power and drop in the shift variant on final-21 (72.3 mW; drop 0.24% VDD and 0.25% VSS; pass; make check-drop 2.30% func and 0.40% shift at 1.25 times peak; pass),,,,,,
garmisch_wbm-signoff-6,garmisch_wbm,whole sign-off of final-19 at patience 3 and -j 4 (21 groups passed up to gatesim; slack open at -18.4 ps; stopped when the memory killer took the sign-off's own process at about 12.4 GB while two other sign-off runs of final-20 and final-21 ran beside it; the audit's func and capture sessions ran side by side from 00:54 and ended their two passes at 02:02; no verdict),,,,,,
garmisch_wbm-signoff-7,garmisch_wbm,whole sign-off of final-21 at patience 3 and -j 4 on commit d77473f (25 groups pass: slack 54 of 54; drc; lvs; routing; gatesim; mutants 27 of 30 and 19 of 20; equiv; power; ir; audit func and capture sessions 84 minutes each side by side; shift session at port 80 of 2621 after 57 minutes when stopped at 05:23; no verdict),2.4,0.0,1.7,,,
merge_bank-route-7,merge_bank,layout of the bank RTL of commit 35aa757 rebuilt from a clean build folder with the capture constraints of commit 6b1acd2 (scan_en bounded; the layout reads the functional constraints only); flow figures after routing,3.4,0.0,8.6,,0,
merge_bank-signoff-11,merge_bank,sign-off timing groups and audit on route-7 (corners parasitics slack clocks electrical sdc constrained exceptions crossings; all pass; scan_en worst +226.8 ps at SS against 1818 ps from the input budget over 11869 endpoints; audit 20 minutes),,,,,,
merge_bank-signoff-12,merge_bank,whole sign-off of route-7 (every group passes but record: the scan_en bound adds an exception and 23738 excepted endpoints),0.7,0.0,8.3,,,
merge_bank-signoff-13,merge_bank,whole sign-off of route-7 with --record (SIGNOFF PASS; figures written to runs/signoff.csv),0.7,0.0,8.3,,,
garmisch_wbm-synth-17,garmisch_wbm,synthesis of the RTL of commit a0381ff (power-on detection after 15 cycles of overlap; 42-cell stagger taps; 83910 cells; 29010 registers),,,,,24221.4
garmisch_wbm-final-22,garmisch_wbm,layout of synth-17 with the capture and layout constraints of commit 6b1acd2 (scan_en bounded) and the ECO at a 5 ps setup margin; flow figures after the ECO,0.0,0.0,10.8,,,
garmisch_wbm-timing-18,garmisch_wbm,sign-off timing groups and crossings on final-22 (crossings pass with scan_en static in capture; slack 52 of 54: setup -2.3 ps at SS in func and capture from ev0_addr[37] to u_ingress0.slot_addr[31]; hold met),-2.3,-2.3,1.7,,,
garmisch_wbm-final-23,garmisch_wbm,final-22's routed database through the ECO at a 10 ps setup margin (commit 09ea8ad; 630 cells resized),0.0,0.0,10.7,,,
garmisch_wbm-timing-19,garmisch_wbm,sign-off slack and electrical on final-23 (slack 52 of 54: the same input path at -2.9 ps at SS; the layout constraints on the sign-off's parasitics read it the same),-2.9,-2.9,1.7,,,
garmisch_wbm-final-24,garmisch_wbm,final-22's routed database through the ECO of commit 9e5552b (10 ps setup margin; 3574 cells on input paths under 25 ps at SS take their SLVT twins),0.0,0.0,10.7,,,
garmisch_wbm-timing-20,garmisch_wbm,sign-off slack and electrical on final-24 (every item passes; setup +7.4 ps at SS from u_bank0/mop_valid to u_arbiter.taken_rmw; hold +1.7 ps at FF; scan_en +910.9 ps at SS against its 3636 ps bound),7.4,0.0,1.7,,,
garmisch_wbm-checks-24,garmisch_wbm,own checks on final-24 with timing-20's parasitics (flat timing met in every mode; skew 78.9 SS and 75.5 FF over 72268 registers; core insertion 564.5; AXI4-Lite 667.3; stagger centres 2010.3 to 2064.9 ps apart at SS and closest edges 1681.3 SS and 1177.6 FF; SLVT 16.9% top and 11.26% overall; chains 8 x 3608 to 3609; all pass),,,,,,
garmisch_wbm-scan-shift-24,garmisch_wbm,scan shift simulation on timing-20's netlist of final-24 and merge_bank-signoff-13's bank netlist with chain definitions traced from both routed DEFs (taps 2135 4272 6409 8530 ps at SS and 1271 2537 3803 5062 ps at FF; 361219 scan_out bits at each corner; 0 mismatches; pass),,,,,,
merge_bank_shift-signoff-13,merge_bank,sign-off power and drop in the shift variant on route-7 with the workload of commit 54a15ba (chains filled for 3700 pulses; 12.10 mW; drop 0.06% VDD and 0.07% VSS; pass),,,,,,
garmisch_wbm-signoff-8,garmisch_wbm,sign-off of every group but the audit on final-24 at patience 3 and -j 4 with --record (23 pass: slack 54 of 54; drc; lvs; routing; gatesim 24 of 24; mutants 27 of 30 and 19 of 20; coverage; bench; equiv; rtl; crossings; power 475.5 mW; ir 1.36% VDD and 1.33% VSS; open: size 83398 cells against 51000 and the throughput goal 0.9923; 1 h 38 min),7.4,0.0,1.7,,0,
garmisch_wbm_shift-ir-9,garmisch_wbm,sign-off power and drop in the shift variant on final-24 with every chain full (fill of 3700 pulses; last toggle missed at pulse 3609; 73.99 mW; drop 0.22% VDD and 0.25% VSS; pass; make check-drop 2.30% func and 0.40% shift at 1.25 times peak; pass),,,,,,
garmisch_wbm-audit-5,garmisch_wbm,sign-off audit alone on final-24 at patience 3 and -j 3 (modes one after another; functional session 90 minutes for two passes over 2621 ports; capture session 95 minutes with the scan paths that the free scan_en opens; shift session stopped nine minutes in while still searching between its clock groups; no verdict),,,,,,
garmisch_wbm-audit-6,garmisch_wbm,sign-off audit alone on final-24 at patience 3 and -j 9 (three mode sessions side by side at one thread each; every item passed: sdc 30; exceptions 3; clocks 21; constrained 26; each group failed only on its pending row with nothing left to excuse; 1 h 51 min),,,,,,
garmisch_wbm-audit-7,garmisch_wbm,sign-off audit alone on final-24 at patience 3 and -j 9 with --record after the four audit rows left the pending list (sdc 30 of 30; exceptions 3 of 3; clocks 21 of 21; constrained 26 of 26: pass; 232125 timed endpoints; 29 exceptions; 113832 excepted endpoints; 1 h 48 min),,,,,,
merge_bank-signoff-14,merge_bank,whole sign-off in make-signoff-1 at commit 48a04d4 on the bank rebuilt from an empty build folder at -j 4 (SIGNOFF PASS: 29 pass; coverage 4 of 4; all 18 figures of merge_bank-signoff-13 again; 40 min),0.7,0.0,8.3,,0,
merge_bank_shift-signoff-14,merge_bank,shift variant in make-signoff-1 (12.10 mW; drop 0.07%; pass; 16 min),,,,,,
garmisch_wbm_shift-signoff-10,garmisch_wbm,shift variant in make-signoff-1 on the top rebuilt from an empty build folder (73.99 mW; drop 0.25%; pass; 46 min),,,,,,
garmisch_wbm-signoff-9,garmisch_wbm,whole sign-off in make-signoff-1 at commit 48a04d4 and -j 4 on the rebuilt top; stopped unfinished after 3 h 20 min (21 groups pass including slack 54 of 54; gatesim 24 of 24; coverage; mutants; size open; DRC at 191 of 354 windows; functional and capture audit sessions running since minute 55; shift audit session not started),,,1.7,,,
make-signoff-1,both,make signoff at commit 48a04d4 with layouts built beforehand from the same sources; bank sign-off PASS; both shift variants pass; bank hand-off pass; top sign-off stopped unfinished; top hand-off; scan shift and own checks not run,,,,,,
