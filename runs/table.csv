run,date,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
r01,2026-12-21,work tree before cef3b3b,synthesis,-329.6,-218199.7,,,,14188.0,82548
r02,2026-12-21,0832090,detailed placement,52.7,0.0,17.7,0.099,,15851,86609
r03,2026-12-21,0832090,trial clock tree,36.5,0.0,-249.0,,,15974,87267
r04,2026-12-21,f63cfd2 work tree (CREDIT reset 0x0449),detailed placement,41.1,0.0,17.7,,,15850,86600
r05,2026-12-21,e581760,bench and mutants,,,,,,,
r06,2026-12-21,a1b3b73,detailed placement (CI),39.9,0.0,17.8,,,15786,86298
r07,2026-12-21,0ebccc9,bench and mutants,,,,,,,
r08,2026-12-21,fa22296 (RTL a1b3b73),final layout and GDS,66.3,0.0,-24.6,0,0,16377,
r09,2026-12-21,fa22296 (RTL a1b3b73),whole sign-off (stopped near its end),32.5,0.0,8.5,0,0,16377,
r10,2026-12-21,ab25214,synthesis at 6 7 and 8 lanes,,,,,,14021.5,80354
r11,2026-12-21,5308632,whole sign-off (stopped),,,,0,0,16467,
r13,2026-12-21,c5ec889 (RTL cefeedf),whole sign-off,6.6,0.0,9.3,0,0,16511,80415
r14,2026-12-21,work tree of f155a0d (grid and scan enable),final layout and GDS,53.5,0.0,,0,0,,80906
r15,2026-12-21,work tree of f9e9814 (spine in the I/O band),final layout and GDS,,,,0,0,,80906
r16,2026-12-21,30ba85a (RTL cefeedf and 8eb69ab),whole sign-off,24.5,0.0,8.8,0,0,16388,80893
r17,2026-12-21,c35ccf0 (RTL cefeedf and 8eb69ab),whole sign-off,36.6,0.0,10.0,0,0,16388,80893
r18,2026-12-22,640d359 (layout of r17),whole sign-off,36.6,0.0,10.0,0,0,16388,80893
r19,2026-12-22,25cd919 (RTL cefeedf and 8eb69ab),whole sign-off,36.6,0.0,10.0,0,0,16389,80893
r20,2026-12-22,work tree of 1be3ed6 (grid and extraction),final layout; sign-off slack and ir only,,0.0,,0,,16545,80893
r21,2026-12-22,work tree of 74b3965 (stronger spine; dropped),clock tree,22.8,0.0,9.2,,,,80893
r22,2026-12-22,228968c (release 1.0; clean clone),whole sign-off with release bars,21.5,0.0,9.3,0,0,16544,80893
r23,2026-12-22,0d9767b (bench sequences; clean clone),whole sign-off with release bars,21.5,0.0,9.3,0,0,16544,80893
r24,2026-12-22,work tree of 65232dc (ECO 1; first whole sign-off),whole sign-off of the ECO,21.5,0.0,6.5,0,0,16773,82931
r25,2026-12-22,fcd8b18 (clean clone without lock copy),whole sign-off of both configurations with release bars,21.5,0.0,6.5,0,0,16773,82931
r26,2026-12-22,8247cda (release 1.1; clean clone),whole sign-off of both configurations with release bars,21.5,0.0,6.5,0,0,16773,82931
r27,2026-12-23,work tree of 5e28396 (ECO 2; first whole sign-off),whole sign-off of the metal-only ECO with --record,21.5,0.0,6.3,0,0,16773,81993
r28,2026-12-23,7b97f1b (clean clone),"whole sign-off of the three configurations side by side with release bars; release 1.1's ended for memory, 1.0 and 1.2 SIGNOFF PASS",21.5,0.0,6.3,0,0,16773,81993
r29,2026-12-23,fb7ac59 (release 1.2; clean clone),whole sign-off of the three configurations in turn with release bars,21.5,0.0,6.3,0,0,16773,81993
r30,2026-12-23,9cbd6bb (clean clone; empty HOME),CI (.ci/run): benches with mutants and coverage; flow through detailed placement; early checks of the three configurations,,,,,,,
r31,2026-12-23,5e2e7f6 with the line_rate bench run,bench runs: line rate at d = 512 and 1024 on LANES 8 7 6 (bisection on RATE),,,,,,,
r32,2026-12-23,release 1.2 RTL (6187a74) and 493fe81,bench runs write_skip and capture_cold and the controller bench before and after the mends,,,,,,,
r33,2026-12-23,6187a74 to 5e2e7f6 (new layouts of the merged RTL),final layout; trial whole sign-off of 5e2e7f6 (SIGNOFF FAIL: crossings slack sdc faults record),-4423.7,,,0,0,,81758
r34,2026-12-23,493fe81 to the +470 ps shift output minimum,final layouts; whole sign-off of 493fe81 stopped at slack (-71.8 ps),-71.8,,,0,0,,83043
r35,2026-12-23,a46bb05 (clean clone; empty HOME),CI (.ci/run) 1661 s exit 0,,,,,,,
r36,2026-12-23,45e2ae7 sources (work tree),whole sign-off with --record (SIGNOFF FAIL: faults),20.2,0.0,9.4,0,0,13525.7,83030
r37,2026-12-24,3b4f20d (release 1.3; clean clone),whole sign-off with release bars (SIGNOFF FAIL: faults; own checks fail on the PHY window),20.2,0.0,9.4,0,0,13525.7,83030
r38,2026-12-24,bcf2b6f (clean clone; empty HOME),CI (.ci/run) 1470 s exit 0,,,,,,,
r39,2026-12-24,922c931,bench runs push_scan_en and arm_write_reset on release 1.2's RTL (both fail) and on the current RTL (both pass),,,,,,,
r40,2026-12-24,work tree of 44a3522 (release 1.3 layout rebuilt; spine levels BUFx8),final layouts; PHY window on the flow's extraction (least room -0.58 ps before and 0.40 ps after),32.6,0.0,9.5,0,0,,96884
r41,2026-12-24,44a3522 sources (work tree),whole sign-off with --record (SIGNOFF PASS; own checks pass),34.0,0.0,8.6,0,0,13470.4,83030
r42,2026-12-24,28723b6 (release 1.3.1; clean clone),whole sign-off with release bars (SIGNOFF PASS; own checks pass),34.0,0.0,8.6,0,0,13470.4,83030
r43,2026-12-24,28723b6 (clean clone; empty HOME),CI (.ci/run) 1757 s exit 0,,,,,,,
r44,2026-12-25,work tree of f111129 (bench changes; RTL unchanged),top-level bench with 6 and 7 lanes: 42 of 42 runs pass; two faults of the rotated array fail 2 and 34 runs; sign-off bench 18/18 and mutants as r41,,,,,,,
r45,2026-12-25,b47e18e (clean clone; empty HOME),CI (.ci/run) 1526 s exit 0; lanes-sim 42 of 42,,,,,,,
r46,2026-12-25,2fa5ddb (work tree; empty build),whole sign-off (SIGNOFF PASS; own checks pass with lanes-sim),34.0,0.0,8.6,0,0,13470.4,83030
