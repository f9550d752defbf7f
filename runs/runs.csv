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
