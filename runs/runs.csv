run,level,stage,ways,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc_count,cell_area_um2,cells,flops,srams
filter_part_synth_1,filter_part,synthesis,8,-27,,,,,3464.5,23351,4325,14
filter_part_synth_1,filter_part,synthesis,4,-31,,,,,2253.9,15047,2953,8
filter_part_synth_1,filter_part,synthesis,10,-37,,,,,3953.5,26683,5011,18
filter_part_place_1,filter_part,detailed placement,8,-4.0,-5.8,-6.5,,,4022.3,27925,4325,14
filter_part_place_1,filter_part,clock tree and repair,8,1.3,0.0,-22.8,,,4139.7,28393,4325,14
filter_part_place_2,filter_part,global placement,10,-69.6,-3135.7,-7.4,,,4608.3,32820,5011,18
filter_part_place_2,filter_part,clock tree and repair,10,-9.4,-33.5,3.3,,,4774.7,34216,5011,18
