run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,date_note
trial-synth-stage,emlu_stage,synthesis,+1,0,,,,8872,15914,SEG_W 88; estimate at ideal clocks
trial-place-stage,emlu_stage,placement,+68.7,0,+1.6,642 (trial route; free tracks),,,22487,ideal clocks; utilization 41.4%
trial-synth-top,emlu_top,synthesis,-5,,,,,,15419,partition as a black box
trial-place-top,emlu_top,placement,-23.5,-23.5,+25.7,1269 (trial route),,,36418,placed-partition views; 4010 taps not counted
route-0-stage,emlu_stage,global route,-105.5,-108.7,+1.5,234 (free tracks),no access to 1199 SRAM pins,4215,,global-route estimates; SRAMs off the tracks (DRT-0073)
route-a-stage,emlu_stage,route,-80.0,-164.9,+1.6,263 (free tracks),2868,4411,30585,sign-off run 1: FAIL
route-stub-stage,emlu_stage,route,,,,355 (free tracks),3745,,,trial: M4 stubs out of the SRAM pins; the pin shorts stayed
route-region-stage,emlu_stage,route,,,,7487 (free tracks),2792,,,trial: M5 and M6 capacity halved over the SRAMs
route-b-stage,emlu_stage,route,-84.5,-96.7,-1.5,265 (free tracks),2908,4590,,repair margins; sign-off slack and electrical only
route-c-stage,emlu_stage,route,-64.0,-1273.6,+10.6,259 (free tracks),2887,4575,,OpenROAD extraction; 10 ps more hold at the SRAM clocks broke rst to SRAM setup; dropped
route-d-stage,emlu_stage,route,-66.9,-66.9,-4.6,255 (free tracks),2872,4506,31951,sign-off run 2: FAIL (electrical)
route-e-stage,emlu_stage,route,-67.4,-67.4,-0.6,286 (free tracks),2915,4525,32115,sign-off run 3: OPEN
