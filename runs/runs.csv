run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_first,synth_first.rst,synthesis,-188,,,,,7681.6,44233,estimate by synthesis; hresetn to hresp
power_grid_m6_m8,power_grid_m8.rst,floorplan,,,,,,,,grid stopped: M6 and M8 never cross
taps_under_blockage,taps_in_pin_channel.rst,detailed placement,,,,,,,,taps under the pin channel blockages
place_first,place_first.rst,detailed placement,-135.3,-265.5,-9.4,,,8820,46952,hresetn to hresp; ideal clocks
place_registered_response,place_first.rst,detailed placement,16.4,0.0,-7.5,0,,8577,45265,ideal clocks; worst lane[5] bank read to pair_23
phases_choice,phases_choice.rst,synthesis,,,,,,7435.9,42766,PHASES 16 kept; 12 and 20 from trial syntheses
