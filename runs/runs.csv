run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization,state
001_slice_first_placement,rop_slice,3_place_global,-159.2,-43117,,0,not routed,7870,0.53 of core,7b45bd3 with the inherited flow
001_slice_first_placement,rop_slice,4_place_detail,52.7,0,-6.5,,not routed,7893,0.54 of core,7b45bd3 with the inherited flow
002_top_first_placement,rop_top,3_place_global,-5071.5,-45187394,,336 gcell edges,not routed,74487,0.70 of core,7b45bd3 with the inherited flow
002_top_first_placement,rop_top,4_place_detail,-698.2,-40672,,,not routed,74712,0.71 of core,7b45bd3 with the inherited flow
003_top_pins_and_chains,rop_top,4_place_detail,-421.8,-23407,-6.6,0,not routed,74644,0.71 of core,scan_en bounded; L2 pins; chains by band; stage 3 legalized
004_top_register_fence,rop_top,4_place_detail,-297.4,-59643,-6.7,148401 tracks,not routed,75309,0.71 of core,codec registers fenced to the column
005_top_logic_fence,rop_top,4_place_detail,-179.4,-6185,-6.7,0,not routed,74764,0.71 of core,codec registers and logic fenced
005_top_logic_fence,rop_top,4_place_detail,-337.3,-12939,,4 tracks,not routed,74425,0.70 of core,comparison: no fence and placement density 0.65
006_top_placed,rop_top,3_place_global,-732.2,-6399,,0,not routed,74673,0.305 of own rows,working tree on e21d401; column fence; L2 pins 80-100%; chain ends; spares in fence
006_top_placed,rop_top,4_place_detail,69.2,0,-6.7,,not routed,74918,0.305 of own rows,working tree on e21d401; setup repair after slew repair
006_top_placed,rop_top,4_place_detail,26.9,0,-6.8,0,not routed,,,comparison on the previous RTL: placement seed 2
007_slice_placed,rop_slice,3_place_global,-0.4,-0.4,,0,not routed,7890,0.535 of core,working tree on e21d401; scan_en bounded; stage 3 legalized
007_slice_placed,rop_slice,4_place_detail,55.6,0,-6.7,,not routed,7917,0.54 of core,working tree on e21d401; setup repair after slew repair
007_slice_placed,rop_slice,4_place_detail,54.9,0,-5.7,,not routed,,,comparison on the previous RTL: placement seed 2
007_slice_placed,rop_slice,4_place_detail,46.2,0,-6.4,,not routed,,,comparison on the previous RTL: placement seed 3
008_slice_routed,rop_slice,6_final,30.7,0,14.2,0,0,8397,0.57 of core,881ceab; flow extraction; hold at the fast corner
008_slice_routed,rop_slice,6_final,45.5,0,11.6,0,0,8319,0.56 of core,4e1e791; port buffers
009_top_codec_column_overflow,rop_top,6_route,,,,153%,not routed,,,working tree on 26e1d45; chains by clock gate; GRT-0116
010_top_fence_buffers,rop_top,6_route,,,,147%,not routed,,,codec column 80 um; buffers outside the fence
011_top_routed,rop_top,6_route,33.1,0,-0.35,0,2,77424,0.71 of core,fence off before the tree; flow extraction
014_top_final,rop_top,6_final,9.9,0,11.0,0,0,77581,0.708 of core,4c72dc2; flow extraction; second ECO round
012_slice_final,rop_slice,6_final,29.5,0,11.6,0,0,8219,0.557 of core,f959b3d; flow extraction
015_hold_buffers,rop_slice,6_final,49.2,0,14.4,0,0,8216,0.557 of core,working tree on 1dad51b; spares of run 016; chains walked by clock leaf; 1338 hold buffers
015_hold_buffers,rop_top,6_final,26.1,0,10.4,0,0,77574,0.707 of core,working tree on 1dad51b; spares of run 016; chains walked by clock leaf; 9790 hold buffers
016_spares,rop_slice,6_final,40.6,0,13.5,0,0,8240,0.559 of core,working tree on 1dad51b; spares on legal sites and locked
016_spares,rop_top,6_final,39.0,0,10.9,0,0,77330,0.705 of core,working tree on 1dad51b; spares on legal sites and locked
016_spares,rop_top,6_route,,,,162%,not routed,,,comparison: one spare a row and the chain reorder; 1757 extraction faults
017_top_clock_balance,rop_top,6_final,7.0,0,11.0,0,0,,,sign-off slack and clocks on the rebuilt base with the tree balanced on extracted wires; ctl_clk 487.7 and clk 455.3 ps
018_top_power_grid,rop_top,6_final,4.8,0,10.2,0,0,77391,0.71 of core,grid trial: M7 2.7 um, M8 and M9 2 um at 6 um; IR 1.49% VDD 1.46% VSS
019_final_base,rop_slice,6_final,41.5,0,13.4,0,0,8214,0.557 of core,sign-off figures; SIGNOFF PASS
019_final_base,rop_top,6_final,48.5,0,9.7,0,0,77264,0.705 of core,sign-off figures; SIGNOFF PASS
022_respin,rop_slice_respin,6_final,39.1,0,13.5,0,0,8214,0.557 of core,revision B: 7 spare gates; SIGNOFF PASS
022_respin,rop_top_respin,6_final,48.5,0,9.7,0,0,77264,0.705 of core,revision B: 24 spare gates; SIGNOFF PASS
024_release_1_0_1,rop_slice,6_final,41.5,0,13.4,0,0,8214,0.557 of core,release 1.0.1 (bddaa49): SIGNOFF PASS under the release bars
024_release_1_0_1,rop_top,6_final,48.5,0,9.7,0,0,77264,0.705 of core,release 1.0.1 (bddaa49): SIGNOFF PASS under the release bars
024_release_1_0_1,rop_slice_respin,6_final,39.1,0,13.5,0,0,8214,0.557 of core,release 1.0.1 (bddaa49): SIGNOFF PASS under the release bars
024_release_1_0_1,rop_top_respin,6_final,48.5,0,9.7,0,0,77264,0.705 of core,release 1.0.1 (bddaa49): top rebuilt on revision B's slice views; SIGNOFF PASS under the release bars
025_release_signoff,rop_slice,6_final,41.5,0,13.4,0,0,8214,0.557 of core,release 1.0.1 (2f20573): one make signoff of all 27 steps; SIGNOFF PASS under the release bars
025_release_signoff,rop_top,6_final,48.5,0,9.7,0,0,77264,0.705 of core,release 1.0.1 (2f20573): one make signoff of all 27 steps; SIGNOFF PASS under the release bars
025_release_signoff,rop_slice_respin,6_final,39.1,0,13.5,0,0,8214,0.557 of core,release 1.0.1 (2f20573): one make signoff of all 27 steps; SIGNOFF PASS under the release bars
025_release_signoff,rop_top_respin,6_final,48.5,0,9.7,0,0,77264,0.705 of core,release 1.0.1 (2f20573): one make signoff of all 27 steps; SIGNOFF PASS under the release bars
026_grade1100_first_build,rop_slice_1100,6_final,31.3,0,13.4,0,0,8196,0.556 of core,grade 1100 first build with SLVT on repair alone; SIGNOFF PASS with --record
026_grade1100_first_build,rop_top_1100,6_route,,,,1008 before its reroute,89 router violations,,,encoder patch in; detailed route left 89 violations under the L2 pins and extraction refused the layout
027_grade1100_levers,rop_slice_1100,6_final,29.8,0,10.5,0,0,8150,0.555 of core,hold repair of missed ends and margins of 14 and 12 ps; SIGNOFF PASS with --record
027_grade1100_levers,rop_top_1100,6_final,16.0,0,3.1,0,0,76926,0.703 of core,SLVT tree and pin table and density cap under the L2 pins; sign-off stopped after its timing; flat hold -8.19 ps at FF
028_grade1100_signed_layout,rop_slice_1100,6_final,34.8,0,9.9,0,0,8132,0.555 of core,SLVT tree in the slice too; SIGNOFF PASS with --record
028_grade1100_signed_layout,rop_top_1100,6_final,20.4,0,4.2,0,0,76850,0.703 of core,margins of 9 and 8 ps and the reset inputs' shift hold; crossings listed as other for the divider; figures of record
029_release_1_1_clean_signoff,rop_slice,6_final,41.5,0,13.4,0,0,8214,0.557 of core,clean make signoff at 8e9d24f, second attempt; SIGNOFF PASS; equal to run 025
029_release_1_1_clean_signoff,rop_top,6_final,48.5,0,9.7,0,0,77264,0.705 of core,clean make signoff at 8e9d24f, second attempt; SIGNOFF PASS; equal to run 025
029_release_1_1_clean_signoff,rop_slice_respin,6_final,39.1,0,13.5,0,0,8214,0.557 of core,clean make signoff at 8e9d24f, second attempt; SIGNOFF PASS; equal to run 025
029_release_1_1_clean_signoff,rop_top_respin,6_final,48.5,0,9.7,0,0,77264,0.705 of core,clean make signoff at 8e9d24f, second attempt; SIGNOFF PASS; 27 of 27 steps in 15103 s; equal to run 025
030_grade1100_clean_signoff,rop_top_1100,6_final,,,,,,,,first attempt at 095cb7c: 17 of 19 steps in 3241 s; top sign-off stopped by the machine running out of memory beside the release top sign-off; no grade top abstract for the pin comparison
030_grade1100_clean_signoff,rop_slice_1100,6_final,34.8,0,9.9,0,0,8132,0.555 of core,clean make signoff-1100 at 8e9d24f; SIGNOFF PASS; equal to run 028
030_grade1100_clean_signoff,rop_top_1100,6_final,20.4,0,4.2,0,0,76850,0.703 of core,clean make signoff-1100 at 8e9d24f; SIGNOFF PASS; 19 of 19 steps in 9582 s; equal to run 028
031_mended_rtl_layout,rop_slice,6_final,39.3,0,13.7,0,0,8236,0.56 of core,mended RTL at 3c6095e; SIGNOFF PASS under --release
031_mended_rtl_layout,rop_slice_respin,6_final,,,,,,,,mended RTL; SIGNOFF PASS under --release after the frozen table's net name was mended
031_mended_rtl_layout,rop_slice_1100,6_final,31.9,0,8.8,0,0,,,mended RTL on the release outline; SIGNOFF PASS under --release
031_mended_rtl_layout,rop_top,6_final,23.2,0,10.3,0,0,77195,0.70 of core,mended RTL; SIGNOFF FAIL on crossings alone; crossings pass with the new entry; whole run not repeated
032_mended_rtl_signoff,rop_slice,6_final,39.3,0,13.7,0,0,8236,0.56 of core,mended RTL at 7586254; SIGNOFF PASS under --release
032_mended_rtl_signoff,rop_top,6_final,32.7,0,9.8,0,0,77310,0.71 of core,release 1.1's pins at a23d29c; SIGNOFF PASS under --release
032_mended_rtl_signoff,rop_slice_respin,6_final,38.6,0,13.7,0,0,,,at a23d29c; SIGNOFF PASS under --release
032_mended_rtl_signoff,rop_top_respin,6_final,30.7,0,9.8,0,0,77310,0.71 of core,two spare buffers on Change 2 at 594859d; SIGNOFF PASS under --release
032_mended_rtl_signoff,rop_slice_1100,6_final,31.9,0,8.8,0,0,8205,0.56 of core,at a23d29c; SIGNOFF PASS under --release
032_mended_rtl_signoff,rop_top_1100,6_final,20.3,0,5.9,0,0,77183,0.70 of core,release 1.1's pins at 594859d; SIGNOFF PASS under --release
033_control_reset_bases,rop_slice,6_final,39.3,0,13.7,0,0,,,run 032's layout at a9d45cf; SIGNOFF PASS under --release
033_control_reset_bases,rop_top,6_final,50.5,0,9.2,0,0,77402,0.71 of core,base copies at 5886430; SIGNOFF PASS under --release
033_control_reset_bases,rop_slice_respin,6_final,38.6,0,13.7,0,0,,,run 032's layout at 1e8e65c; SIGNOFF PASS under --release
033_control_reset_bases,rop_top_respin,6_final,50.5,0,9.2,0,0,77402,0.71 of core,30 spares on Change 2 at dbec88e; SIGNOFF PASS under --release
033_control_reset_bases,rop_slice_1100,6_final,31.9,0,8.8,0,0,8205,0.56 of core,run 032's layout at bd0a2fe; SIGNOFF PASS under --release
033_control_reset_bases,rop_top_1100,6_final,13.3,0,6.9,0,0,77159,0.70 of core,base copies and an eight-row pin band at 5886430; SIGNOFF PASS under --release
034_drop_mask_second_control_reset,rop_slice,6_final,39.3,0,13.7,0,0,,,run 032's layout at 612f58d; SIGNOFF PASS under --release
034_drop_mask_second_control_reset,rop_top,6_final,43.6,0,11.3,0,0,77494,0.71 of core,kept drop and port buffers at 612f58d; SIGNOFF PASS under --release
034_drop_mask_second_control_reset,rop_slice_respin,6_final,38.6,0,13.7,0,0,,,run 032's layout at 612f58d; SIGNOFF PASS under --release
034_drop_mask_second_control_reset,rop_top_respin,6_final,43.6,0,11.3,0,0,77494,0.71 of core,split STATUS write decode at cb403bc; SIGNOFF PASS under --release
034_drop_mask_second_control_reset,rop_slice_1100,6_final,31.9,0,8.8,0,0,8205,0.56 of core,run 032's layout at 7d17fdb; SIGNOFF PASS under --release
034_drop_mask_second_control_reset,rop_top_1100,6_final,16.0,0,2.7,0,0,77331,0.71 of core,kept drop at 7d17fdb; SIGNOFF PASS under --release
