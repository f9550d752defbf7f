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
garmisch_wbm-audit-2,garmisch_wbm,OpenSTA measurement of the timer audit on final-11 at SS in func (stored paths; search times; three emulated RTL changes; make audit-measure),-53.9,-22982.4,,,,
