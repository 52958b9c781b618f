run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth_first,rake_branch,synthesis,,,,,,464722,30084,synth_first.rst
synth_first,rake_top,synthesis,,,,,,153072,10920,synth_first.rst
synth_taps12,rake_branch,synthesis,,,,,,356118,23004,place_first.rst
place_first,rake_branch,placement,0.313,0.000,,,,605959,,place_first.rst
place_first,rake_top,placement,0.813,0.000,,,,,,place_first.rst
cts_spacing100,rake_branch,clock tree,-0.421,-16.1,0.051,,,,,backend_branch.rst
cts_root_buf8,rake_branch,clock tree,0.146,0.000,0.055,,,,30391,backend_branch.rst
grt_branch,rake_branch,global route,0.086,0.000,0.038,0,,,,backend_branch.rst
routed_branch,rake_branch,sign-off,0.021,,-0.018,0,0,492655,30440,backend_branch.rst
renamed_branch,rake_branch,sign-off,0.021,,0.019,0,0,492655,30440,backend_branch.rst
grt_adjust_high,rake_top,global route,-1.043,,-0.042,0,,,,backend_top.rst
grt_adjust_low,rake_top,global route,0.214,,-0.027,0,,,,backend_top.rst
routed_top,rake_top,sign-off,0.412,,0.074,0,4,208280,13126,backend_top.rst
rows_cut_top,rake_top,sign-off,0.337,,0.025,0,0,207359,13048,backend_top.rst
signoff_first,rake_branch,sign-off,0.021,,0.019,0,0,492650,30440,signoff_first.rst
signoff_first,rake_top,sign-off,0.337,,0.025,0,,207359,13048,signoff_first.rst
grt_second,rake_branch,global route,0.069,0.000,0.029,0,,494530,,backend_second.rst
eco_second,rake_branch,ECO,0.254,,0.057,0,0,494693,30527,backend_second.rst
signoff_second,rake_branch,sign-off,0.184,,0.068,0,0,494693,30527,signoff_second.rst
grt_second,rake_top,global route,0.033,0.000,0.035,0,,206586,,backend_second.rst
eco_second,rake_top,ECO,0.516,,0.040,0,0,207088,13092,backend_second.rst
closure_working,rake_branch,ECO,0.274,,0.045,0,0,,,closure.rst
closure_working,rake_top,ECO,0.412,,-0.041,0,0,,,closure.rst
signoff_closure,rake_branch,sign-off,0.221,,0.036,0,0,501340,,signoff_closure.rst
signoff_closure,rake_top,sign-off,0.215,,0.069,0,0,211940,,signoff_closure.rst
clean_2636db5,rake_branch,sign-off,0.221,,0.051,0,0,501360,,release.rst
clean_2636db5,rake_top,sign-off,0.146,,0.064,0,2,212320,,release.rst
skew_try,rake_top,ECO,0.567,,0.025,0,,,,release.rst
release_9907171,rake_branch,sign-off,0.221,,0.051,0,0,501360,,release.rst
release_9907171,rake_top,sign-off,0.146,,0.064,0,0,212320,,release.rst
skew_trial_c77e1ce,rake_top,ECO,0.534,,-0.003,0,,,,release_1_1.rst
release_c77e1ce,rake_branch,sign-off,0.221,,0.051,0,0,501355,,release_1_1.rst
release_c77e1ce,rake_top,sign-off,0.227,,0.083,0,0,212604,,release_1_1.rst
clean_d5b2e3a,rake_top,sign-off,0.166,,0.090,0,0,212746,,release_1_1.rst
clean_5bbaeac,rake_branch,sign-off,0.222,,0.036,0,0,501342,,release_1_2.rst
clean_5bbaeac,rake_top,sign-off,-0.012,,0.082,0,0,212800,,release_1_2.rst
clean_960f8ba,rake_branch,sign-off,0.222,,0.053,0,0,501388,,release_1_2.rst
clean_960f8ba,rake_top,sign-off,0.156,,0.083,0,0,213220,,release_1_2.rst
clean_ab654a4,rake_branch,sign-off,0.215,,0.052,0,0,501377,,release_1_2.rst
clean_ab654a4,rake_top,sign-off,0.100,,0.069,0,0,214059,,release_1_2.rst
clean17a_4bcc941,rake_branch,sign-off,0.215,,0.052,0,0,501377,,release_1_2.rst
clean17a_4bcc941,rake_top,sign-off,0.100,,0.069,0,0,214059,,release_1_2.rst
clean17b_4bcc941,rake_branch,sign-off,0.215,,0.052,0,0,501377,,release_1_2.rst
clean17b_4bcc941,rake_top,sign-off,0.100,,0.069,0,0,214059,,release_1_2.rst
clean_7761f37,rake_branch,sign-off,0.125,,0.055,0,0,508629,31479,release_1_3.rst
clean_7761f37,rake_top,sign-off,0.139,,0.074,0,12,217859,14202,release_1_3.rst
build_f1ed3f9,rake_branch,sign-off,0.217,,0.075,0,0,509130,31584,release_1_3.rst
build_f1ed3f9,rake_top,sign-off,0.096,,0.042,0,0,217147,14110,release_1_3.rst
clean_e557a69,rake_branch,sign-off,0.217,,0.075,0,0,509130,31584,release_1_4.rst
clean_e557a69,rake_top,sign-off,0.115,,0.079,0,0,217955,14145,release_1_4.rst
build_0c68cbb,rake_branch,sign-off,0.155,,0.064,0,0,509159,31594,release_1_5.rst
build_0c68cbb,rake_top,sign-off,0.161,,0.081,0,0,218590,14334,release_1_5.rst
build_87d84f9,rake_branch,sign-off,0.201,,0.064,0,0,509099,31592,release_1_6.rst
build_87d84f9,rake_top,sign-off,0.115,,0.070,0,0,217240,14315,release_1_6.rst
