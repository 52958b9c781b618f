run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth_first,rake_branch,synthesis,,,,,,464722,30084,synth_first.rst
synth_first,rake_top,synthesis,,,,,,153072,10920,synth_first.rst
synth_taps12,rake_branch,synthesis,,,,,,356118,23004,place_first.rst
place_first,rake_branch,placement,0.313,0.000,,,,605959,,place_first.rst
place_first,rake_top,placement,0.813,0.000,,,,,,place_first.rst
