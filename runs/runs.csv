run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth_first,rake_branch,synthesis,,,,,,464722,30084,synth_first.rst
synth_first,rake_top,synthesis,,,,,,153072,10920,synth_first.rst
