run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,date_note
trial-synth-stage,emlu_stage,synthesis,+1,0,,,,8872,15914,SEG_W 88; estimate at ideal clocks
trial-place-stage,emlu_stage,placement,+68.7,0,+1.6,642 (trial route; free tracks),,,22487,ideal clocks; utilization 41.4%
trial-synth-top,emlu_top,synthesis,-5,,,,,,15419,partition as a black box
trial-place-top,emlu_top,placement,-23.5,-23.5,+25.7,1269 (trial route),,,36418,placed-partition views; 4010 taps not counted
