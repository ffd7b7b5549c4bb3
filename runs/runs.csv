run,date,level,rtl,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,gp_overflow,drc_count,cell_area_um2,die_um,record
P1,2026-12-22,vsc_pipe,9527bcd,detailed placement,-0.09,-0.09,-0.58,0.147,not run,826982,1886.88 x 1266.30,p1_p2_vsc_pipe_trial.rst
P2,2026-12-22,vsc_pipe,9527bcd,detailed placement,0.11,0.00,-0.57,0.0997,not run,824540,1958.40 x 1315.44,p1_p2_vsc_pipe_trial.rst
T1,2026-12-22,vsc_top,c6c010a,global placement (stopped),,,,,not run,,4769.28 x 2706.48,t1_t2_vsc_top_trial.rst
T2,2026-12-22,vsc_top,c6c010a,detailed placement,-19.85,-43926.12,0.09,,not run,1305533,4769.28 x 2706.48,t1_t2_vsc_top_trial.rst
R3,2026-12-23,vsc_pipe,aa8a6dc,detailed placement,0.07,0.00,-0.60,,not run,,1958.40 x 1315.44,r3_vsc_pipe.rst
T3,2026-12-23,vsc_top,51305ad,detailed placement,-10.91,-30737.67,0.03,,not run,1367105,4769.28 x 2706.48,t3_vsc_top.rst
A1,2026-12-23,vsc_top,392a113,synthesis,0.56,,,,not run,,,area_timing_top.rst
C1,2026-12-23,vsc_top,51305ad,clock tree,,,,,not run,,4769.28 x 2706.48,clock_top.rst
C2,2026-12-23,vsc_top,51305ad,global route (stopped; not converged),,,,,not run,,4769.28 x 2706.48,clock_top.rst
T4,2026-12-23,vsc_top,662d60f,placement repair,-1.12,-705.1,,,not run,,4769.28 x 2706.48,t4_vsc_top.rst
R4,2026-12-23,vsc_pipe,3b997be,GDS,0.08,0.00,,0,0 router,,1958.40 x 1315.44,r4_vsc_pipe.rst
T5,2026-12-23,vsc_top,cdacbb9,placement repair,-1.53,-1097.9,0.001,,not run,,4769.28 x 2706.48,t4_vsc_top.rst
R5,2026-12-23,vsc_pipe,3b997be,GDS (routed-database repair in two rounds at sign-off RC),0.12,0.00,0.100,0,0 router,,1958.40 x 1315.44,r5_vsc_pipe.rst
T7,2026-12-23,vsc_top,cdacbb9,global route (trial; detailed route stopped),,,0.050,0,not run,,4769.28 x 2706.48,t7_vsc_top.rst
R6,2026-12-23,vsc_pipe,3b997be,GDS (rebuilt on a new machine; third routed-database repair round),-0.135 (sign-off),-0.208 (sign-off),0.100 (sign-off),0,0 router,961997,1958.40 x 1315.44,r6_vsc_pipe.rst
T8,2026-12-23,vsc_top,fef0bdb,detailed route (0 violations; antenna repair in progress at the record),-0.839 (placed),-4.2 (placed),,0,not run,,4769.28 x 2706.48,t8_vsc_top.rst
R7,2026-12-24,vsc_pipe,3b997be,GDS (trial on R6: resize-only round then useful-skew and driver-isolation round),+0.014 (sign-off),0.000 (sign-off),0.100 (sign-off),0,0 router,,1958.40 x 1315.44,r7_vsc_pipe_trial.rst
T10,2026-12-24,vsc_top,02940db,detailed placement (trial folder; edge-row fix),-0.164 (placed),-1.16 (placed),,0,not run,,4769.28 x 2706.48,t10_vsc_top_place.rst
R8,2026-12-24,vsc_pipe,3b997be,GDS (flow of 17e97f0 with three repair rounds; build lost during sign-off),+0.002 (repair stage),,0.086 (repair stage),0,0 router,,1958.40 x 1315.44,r8_vsc_pipe.rst
R9,2026-12-24,vsc_pipe,3b997be,GDS and whole sign-off (R8's inputs rebuilt; repeats R8 exactly),-0.000343 (sign-off),,0.080 (sign-off),0,0 router,962020,1958.40 x 1315.44,r9_vsc_pipe.rst
R10,2026-12-24,vsc_pipe,3b997be,GDS (trial on R9: fourth repair round with a 0.02 ns useful-skew window),+0.041 (sign-off slack check),0.000 (sign-off slack check),0.095 (sign-off slack check),0,0 router,,1958.40 x 1315.44,r10_vsc_pipe_trial.rst
T11,2026-12-24,vsc_top,02940db,GDS and whole sign-off (partition's tree-stage views),-3.077 (sign-off),-459.4 (sign-off),-0.285 (sign-off),0,0 router,1506840,4769.28 x 2706.48,t11_vsc_top.rst
T12,2026-12-24,vsc_top,02940db,repair round on T11's routed top (trial; reroute not finished),-0.364 (repair stage),,0.050 (repair stage),0,not run,,4769.28 x 2706.48,t12_vsc_top_trial.rst
R11,2026-12-24,vsc_pipe,3b997be,GDS and whole sign-off (four repair rounds from the committed flow),+0.041 (sign-off),0.000 (sign-off),0.095 (sign-off),0,0 router,962035,1958.40 x 1315.44,r11_vsc_pipe.rst
T13,2026-12-24,vsc_top,68dda10,GDS and whole sign-off (partition's final views of R11; post-tree clock split; 20% slew and capacitance margins),-1.803 (sign-off),-187.9 (sign-off),-0.043 (sign-off),0,0 router,1488383,4769.28 x 2706.48,t13_vsc_top.rst
P3,2026-12-24,vsc_pipe,0d9bd2b,detailed route (trial with the flow of e8bacc7; no repair rounds),-0.508 (global route),-2.863 (global route),0.045 (global route),0,0 router,832514,1958.40 x 1315.44,p3_vsc_pipe_trial.rst
T14,2026-12-25,vsc_top,68dda10,global route (trial from T13's global placement; fitted wire values; 0.30 ns setup margin),-2.17 (global route; fitted values),-71.85 (global route),,0,not run,,4769.28 x 2706.48,t14_t16_vsc_top_trial.rst
T15,2026-12-25,vsc_top,68dda10,clock tree (trial; repair without buffering; stopped),-3.515 (tree repair),,,,not run,,4769.28 x 2706.48,t14_t16_vsc_top_trial.rst
T16,2026-12-25,vsc_top,68dda10,global route (trial; rebuffer chains removed after the tree),-0.54 (global route; fitted values),-11.24 (global route),0.041 (tree repair),0,not run,1223327,4769.28 x 2706.48,t14_t16_vsc_top_trial.rst
R12,2026-12-25,vsc_pipe,dddd9f2,routed-database repair round 2 (stopped: GRT-0232 after fanout chains behind the SRAM diodes),-2.120 (repair round 2 extraction),,-0.076 (repair round 1),0,0 router,,1958.40 x 1315.44,r12_vsc_pipe.rst
R12b,2026-12-25,vsc_pipe,dddd9f2,routed-database repair round 2 (stopped: GRT-0232 after repairing scan-enable pins behind weak fanout buffers of round 1),-0.651 (repair round 2 extraction),,0.037 (repair round 2 extraction),0,0 router,,1958.40 x 1315.44,r12_vsc_pipe.rst
R12c,2026-12-25,vsc_pipe,dddd9f2,GDS and whole sign-off (R12b's routed database; repair buffers at least sg13g2_buf_4; later rounds at round 1's hold margin),+0.038 (sign-off),0.000 (sign-off),0.049 (sign-off),0,0 router,950043,1958.40 x 1315.44,r12_vsc_pipe.rst
T17,2026-12-25,vsc_top,f80f040,detailed route (stopped in iteration 14 at 253 violations; partition views of R12's tree),-3.54 (global route report; fitted values),-135.9 (global route),,0,253 router (iteration 14; stopped),11890694,4769.28 x 2706.48,t17_vsc_top.rst
T18,2026-12-25,vsc_top,f80f040,global route (trial from T17's floorplan; scan chains stitched by gated branch; OpenROAD crashed with Signal 11 in the global route's repair_timing),-1.117 (global route repair; fitted values),-416.9 (global route repair),0.048 (tree repair),,not run,,4769.28 x 2706.48,t18_vsc_top_trial.rst
T19,2026-12-25,vsc_top,8328a23,GDS and whole sign-off (partition's final views of R12c; tree with sg13g2_buf_8 every 300 um and no tree rule; four repair rounds),+0.206 (sign-off),0.000 (sign-off),+0.011 (sign-off),0,0 router,1464567,4769.28 x 2706.48,t19_vsc_top.rst
T20,2026-12-25,vsc_top,8328a23,GDS and whole sign-off (R12c's views; far registers behind local buffers and gated groups balanced after the tree; one repair round),+0.072 (sign-off),0.000 (sign-off),+0.015 (sign-off),0,0 router,1462161,4769.28 x 2706.48,t20_vsc_top.rst
T21,2026-12-26,vsc_top,8328a23,repair rounds (trial of the next build's flow from T20's placement; final stage and sign-off not run),+0.026 (flow extraction after round 4),,+0.019 (flow extraction after round 4),0,0 router,,4769.28 x 2706.48,t20_vsc_top.rst
R13,2026-12-26,vsc_pipe,174e36c,GDS and whole sign-off (release 1.0 from a clean checkout; repeats R12c's databases and figures exactly),+0.038 (sign-off),0.000 (sign-off),0.049 (sign-off),0,0 router,950043,1958.40 x 1315.44,release_1_0.rst
T22,2026-12-26,vsc_top,174e36c,GDS and whole sign-off (release 1.0 from a clean checkout; four repair rounds; u_pipe3's clock trunk left open by a repair round),+0.043 (sign-off),0.000 (sign-off),+0.041 (sign-off),0,0 router (1 open net),1469152,4769.28 x 2706.48,release_1_0.rst
R14,2026-12-26,vsc_pipe,c0f0a6e,GDS and whole sign-off (repeats R12c's databases and figures exactly),+0.038 (sign-off),0.000 (sign-off),0.049 (sign-off),0,0 router,950043,1958.40 x 1315.44,t23_vsc_top.rst
T23,2026-12-26,vsc_top,c0f0a6e,first repair round (stopped on RSZ-0074 after clean detailed routing; no final stage or sign-off),-0.469 (flow extraction after routing),,-0.034 (flow extraction after routing),0,0 router,,4769.28 x 2706.48,t23_vsc_top.rst
T24a,2026-12-26,vsc_top,c0f0a6e,GDS and whole sign-off (T23's detailed routing; four repair rounds without the buffering and buffer removal moves; fails setup by one gating check and clocks by five port registers),-0.024 (sign-off),,+0.040 (sign-off),0,0 router,,4769.28 x 2706.48,t24_vsc_top.rst
T24,2026-12-26,vsc_top,c0f0a6e,GDS and whole sign-off (T24a's rounds and the last repair stage eco_fix_top.tcl; only the mutant bar and throughput open),+0.065 (sign-off),0.000 (sign-off),+0.026 (sign-off),0,0 router,1480951,4769.28 x 2706.48,t24_vsc_top.rst
T25,2026-12-27,vsc_top,a040f7e,second repair round (stopped: the first round's congested reroute detoured long nets by up to 3.3 mm; no final stage or sign-off),-4.905 (flow extraction after round 1; -1.579 after routing),,+0.046 (flow extraction after round 1),0,0 router,,4769.28 x 2706.48,t25_vsc_top.rst
T26,2026-12-27,vsc_top,7081e13,final stage (GDS; not signed off: setup -0.501 ns and core-domain window 0.827 ns at slow at the last repair stage's extraction),-0.501 (last repair stage's extraction of the final database; -0.052 in the final report at nominal RC),,+0.046 (same extraction),0,0 router,1478750,4769.28 x 2706.48,t26_vsc_top.rst
R15,2026-12-27,vsc_pipe,ba21540,GDS and whole sign-off with BIST and idle runs (this machine's rebuild; repeats R14's databases and figures exactly),+0.038 (sign-off),0.000 (sign-off),0.049 (sign-off),0,0 router,950043,1958.40 x 1315.44,t28_vsc_top.rst
T27,2026-12-27,vsc_top,7081e13,clock tree (trial on the partition's tree-stage views at ten threads; two trees from one placement; not routed),-1.204 (after the tree's repair),,+0.046 (same),,,,4769.28 x 2706.48,t28_vsc_top.rst
T28,2026-12-28,vsc_top,7081e13,"last repair stage, first pass (detailed route clean, two repair rounds; stopped at the end of the session)",-0.644 (extraction after the rounds; -1.042 before them),,+0.050 (same),0,0 router,,4769.28 x 2706.48,t28_vsc_top.rst
R16,2026-12-29,vsc_pipe,22b6496,GDS and whole sign-off (this machine's rebuild from an empty build folder; repeats R15's databases and figures exactly),+0.038 (sign-off),,0.049 (sign-off),0,0 router,950043,1958.40 x 1315.44,t29_vsc_top.rst
T29,2026-12-29,vsc_top,7081e13,GDS (check of the mended flow of commit b350584 to its final report on the partition's tree-stage views at ten threads; not for sign-off),+0.061 (last repair pass's extraction; +0.34 in the final report at nominal RC),,+0.050 (same),0,0 router,,4769.28 x 2706.48,t29_vsc_top.rst
T30,2026-12-29,vsc_top,7081e13,"whole make signoff of commit 0adfd6c from a fresh clone on the partition's final views (R16): GDS, SIGNOFF OPEN vsc_top (mutants, goals); own checks fail flat setup -0.149 / hold -0.035, u_pipe1's trunk, antenna deck 40",+0.060 (sign-off),,+0.029 (sign-off),0,0 router,1477566,4769.28 x 2706.48,t30_vsc_top.rst
T31,2026-12-29,vsc_top,7081e13,"trial of commits 2678e4a and 22a33ac (last repair stage: partition output buffers, output hold against the flat mean, trunk widening after the stage) on T30's rounds database: final stage; own flat timing on the stage's extraction only (estimate): setup +0.031, hold -0.096 at fast; reverted",+0.059 (last repair pass's extraction),,+0.043 (same),0,,,4769.28 x 2706.48,t30_vsc_top.rst
