run,description,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
pipe-s1,pipe first synthesis at P=2 with the flow constraints,synthesis,-237.4,-229540.5,,,,10341.4,55347
top-s1,top level first synthesis at P=2 with the pipes as black boxes,synthesis,-49.2,-56136.3,,,,6965.7,46375
pipe-s2,pipe synthesis at P=2 after the RTL update that placement uses,synthesis,-241.7,-193617.5,,,,10249.7,54178
top-s2,top level synthesis at P=2 after the RTL update with scan_mode held low in the flow,synthesis,-60.0,-77919.0,,,,7836.6,52453
pipe-p1s,pipe synthesis at P=1 from a build copy of the package,synthesis,-81.5,-8611.4,,,,8184.8,39074
top-p1s,top level synthesis at P=1 from a build copy of the package,synthesis,-32.3,-37010.0,,,,7781.8,52429
pipe-a0-pl1,pipe A0 placed at density 0.68 with scan flip-flops and placement repair,placement,2.5,0.0,3.6,0.0997,,8853.5,58897
top-a0-fp1,top A0 floorplan from pipe-s1 with pipes of 120.096 x 146.88 um and the die area,floorplan,,,,,,132583.8,
top-b0-fp1,top B0 floorplan with pipes of 130.032 x 127.44 um and the die area,floorplan,,,,,,121708.2,
top-a0-pl1,top A0 placed on stand-in pipes at the slow corner and flow mode with the core worst and top cell area,placement,-66.2,,,,,9724,58345
top-b0-pl1,top B0 placed on stand-in pipes at the slow corner and flow mode with the core worst and top cell area,placement,-67.0,,,,,10311,61320
top-a0-chk1,floorplan check on the placed A0 DEF with u_pipe2 moved 4.32 um east and 8 misses,check,,,,,,,
synth-cg,block at P=2 with clock gates on sets of 16 bits or more (six pipes and the top),synthesis,,,,,,61411.4,288642
pipe-a0-pl2,pipe A0 placed at density 0.68 without the weak cells of the platform,placement,-38.6,-2602.8,3.6,0.0986,,8796.3,57223
pipe-a0-pl3,as pipe-a0-pl2 with high repair effort,placement,-60.6,-7167.6,2.3,,,8745.2,56724
pipe-a0-pl4,as pipe-a0-pl2 with area worth 10% per 1% of period,placement,-44.1,-4990.3,10.0,0.1000,,8778.7,57179
pipe-a0-pl5,as pipe-a0-pl2 at density 0.62,placement,-38.6,-2602.8,3.6,0.0986,,8796.3,57223
pipe-a0-pl6,as pipe-a0-pl2 at density 0.75,placement,-32.2,-3653.4,8.7,0.0997,,8755.9,57053
pipe-a0-pl7,as pipe-a0-pl2 at density 0.85,placement,-85.4,-20318.2,5.9,0.0989,,8711.5,56461
pipe-a0-pl8,as pipe-a0-pl2 with placement seed 2,placement,-40.9,-5020.9,10.3,0.0998,,8750.8,56697
pipe-a0-pl9,as pipe-a0-pl2 with placement seed 3,placement,-62.1,-12005.6,9.9,0.0984,,8748.0,57006
pipe-a0-pl10,as pipe-a0-pl6 with placement seed 2,placement,-20.0,-1885.6,9.8,0.0997,,8762.3,57017
pipe-a0-pl11,as pipe-a0-pl6 with placement seed 3,placement,-12.5,-500.9,6.2,0.0988,,8746.1,56879
pipe-a0-pl12,as pipe-a0-pl2 at density 0.72 with placement seed 1,placement,-102.6,-23880.4,8.5,0.0987,,8734.6,56878
pipe-a0-pl13,as pipe-a0-pl2 at density 0.72 with placement seed 2,placement,-42.9,-5577.1,9.8,0.0999,,8755.1,57106
pipe-a0-pl14,as pipe-a0-pl2 at density 0.78 with placement seed 1,placement,-76.3,-18685.9,9.0,0.0999,,8732.2,56832
pipe-a0-pl15,as pipe-a0-pl2 at density 0.78 with placement seed 2,placement,-14.0,-488.5,9.8,0.0983,,8767.6,56777
pipe-a0-pl16,pipe A0 from a synthesis at maximum effort and density 0.75,placement,-40.0,-3399.9,10.0,0.0997,,9044.1,58683
pipe-a0-pl17,pipe A0 at density 0.75 on the RTL of 54765 cells,placement,-10.3,-611.6,9.6,0.0992,,8980.7,59344
pipe-a0-pl18,pipe A0 at density 0.75 on the RTL of 52276 cells,placement,-40.1,-2230.7,9.5,,,8771.4,56448
pipe-b0-pl1,pipe B0 at density 0.68 on the RTL of 52837 cells,placement,-47.5,-6204.3,6.3,,,8591.7,57404
pipe-b0-pl2,pipe B0 at density 0.75 on the RTL of 55511 cells,placement,-31.3,-4168.3,6.5,,,9116.8,60445
pipe-b0-pl3,pipe B0 at density 0.75 on the RTL of 53932 cells,placement,-26.1,-1143.0,6.7,,,8988.6,59265
pipe-b0-pl4,pipe B0 at density 0.75 on the RTL of 54328 cells,placement,-79.3,-12166.8,9.7,0.0983,,8863.0,58196
pipe-a0-pl19,pipe A0 at density 0.75 on the RTL of 55610 cells with pins placed in the IO step,placement,-47.7,-9997.8,8.1,0.0987,,9044.6,60783
pipe-s3,pipe synthesis at P=2 with clock gates on sets of 16 bits or more whose figures size the outline,synthesis,-188.8,-35587.7,,,,9396.8,43521
top-s3,top level synthesis at P=2 with clock gates on sets of 16 bits or more,synthesis,-19.2,-473.2,,,,6282.7,30813
pipe-a0-pl20,pipe A0 with clock gates on the top-fp1 outline to measure the growth from synthesis to placement,placement,-47.6,-8282.1,6.6,,,8239.5,49111
top-a0-fp2,top A0 floorplan with pipes of 120.096 x 151.2 um sized for 61% as placed,floorplan,,,,,,134562.0,
top-b0-fp2,top B0 floorplan with pipes of 128.304 x 131.76 um sized for 65% as placed,floorplan,,,,,,123820.8,
pipe-a0-pl21,pipe A0 on the 151.2 um outline on the RTL of 45732 cells,placement,-46.2,-2842.0,6.6,,,8294.0,49562
pipe-b0-pl5,pipe B0 on a 129.168 um outline of an earlier sizing,placement,-42.6,-6295.4,9.1,,,8232.5,47672
pipe-a0-pl22,pipe A0 on the RTL of 43521 cells that sizes the outline at 60.45% placed utilization,placement,11.5,0.0,12.5,,,8191.2,47786
top-a0-pl2,top A0 on the placed pipe's views with the weak cells free in the top at func mode,placement,-37.1,,,,,8168.6,38520
top-a0-pl3,as top-a0-pl2 with the weak cells barred before the floorplan and placement repairs,placement,-115.0,,,,,8441.5,40770
top-a0-pl4,as top-a0-pl3 with a fanout bound of 32 in the flow mode,placement,-0.8,,,,,8358.6,39889
top-b0-pl2,top B0 as top-a0-pl4,placement,-65.2,,,,,8225.0,38430
ci-1,CI sequence from an empty build folder with 18 of 19 steps passed in 1943 s,ci,,,,,,,
pipe-a0-pl23,pipe A0 of run ci-1 on the RTL of 44472 cells,placement,12.8,0.0,7.1,,,8162.7,48072
pipe-b0-pl6,pipe B0 of run ci-1 on the RTL of 44472 cells,placement,11.9,0.0,4.4,,,8159.9,48173
top-a0-pl5,top A0 of run ci-1 as top-a0-pl4,placement,-66.1,,,,,8238.9,38572
top-b0-pl3,top B0 of run ci-1 as top-a0-pl4,placement,-22.9,,,,,8197.8,38115
ci-2,CI sequence on the shared build with 19 of 19 steps passed in 938 s,ci,,,,,,,
top-a0-pl6,as top-a0-pl5 with placement seed 2 of both levels,placement,-171.6,,,,,8202.2,38226
top-a0-pl7,as top-a0-pl5 with placement seed 3 of both levels,placement,-80.0,,,,,8309.5,39183
top-a0-pl8,as top-a0-pl5 with scan_en at its shift budget in the flow mode,placement,28.8,,,,,8177.4,38319
top-a0-pl9,as top-a0-pl8 with placement seed 2 of both levels,placement,42.3,,,,,8229.4,38886
top-a0-pl10,as top-a0-pl8 with placement seed 3 of both levels,placement,50.3,,,,,8172.3,38372
pipe-a0-pl24,pipe A0 with scan_en at its shift budget in the flow mode on the RTL of 44034 cells as in run ci-3,placement,4.5,0.0,3.7,,,8129.9,47598
pipe-a0-pl25,pipe A0 with scan_en at its shift budget in the flow mode and placement seed 2,placement,13.4,0.0,0.8,,,8101.7,47388
pipe-a0-pl26,pipe A0 with scan_en at its shift budget in the flow mode and placement seed 3,placement,12.5,0.0,10.3,,,8113.2,47280
ci-3,CI sequence on the shared build after the scan_en change with 19 of 19 steps passed in 895 s,ci,,,,,,,
pipe-b0-pl7,pipe B0 of run ci-3 on the RTL of 44034 cells,placement,12.0,0.0,1.0,,,8114.0,47618
top-a0-pl11,top A0 of run ci-3 on the placed pipe's views,placement,42.1,,,,,8165.8,38394
top-b0-pl4,top B0 of run ci-3 on the placed pipe's views,placement,41.1,,,,,8160.7,38192
top-a0-chk2,floorplan check of run ci-3 on the placed A0 DEF with u_pipe2 moved 4.32 um east and 6 misses,check,,,,,,,
bench-1,sign-off bench mutants and coverage of the top at commit 83e8c8a,function,,,,,,,
ci-4,CI sequence on the shared build after the make include changed with 19 of 19 steps passed in 864 s,ci,,,,,,,
ci-5,CI sequence on the shared build after the scan step followed tie buffers with 19 of 19 steps passed in 751 s,ci,,,,,,,
top-a0-pl12,top A0 of run ci-5 with every inferred clock gate on scan_en,placement,25.6,,,,,8170.7,38404
top-b0-pl5,top B0 of run ci-5 with every inferred clock gate on scan_en,placement,52.6,,,,,8132.9,37999
ci-6,CI entry point in a fresh clone of commit 66a942a with mutants: 20 of 20 steps passed in 1432 s,ci,,,,,,,
bench-2,sign-off mutants of the top at commit 80143e9 after the directed slots case: 29 of 30 and 19 of 20,function,,,,,,,
pipe-a0-r1,A0 pipe clock tree with a buffer at each SRAM clock pin and M5 kept off the SRAM pin columns,route,,,,0,0,,
top-a0-r1,A0 top routed without repair on the global routes and with the notch blockage set back,route,-153.0,,-20.0,0,0,8531.3,
top-a0-r2,A0 top with timing repair on global routes and both corners and notch pin windows (sign-off --only),route,-25.3,-204.1,-1.7,0,3,,
pipe-a0-so1,whole sign-off of the A0 pipe at commit 3332a77 with 26 checks passed and rtl failed,signoff,7.2,0.0,6.6,0,0,8628.1,
top-a0-so1,whole sign-off of the A0 top at commit 3332a77 with slack electrical clocks ir drc and levels open,signoff,-128.4,-1621.0,-86.0,0,1583,9155.4,
checks-a0,own checks on the routed A0 levels: scan shift and reset pass and flat timing clock trees and static IR fail,check,-225.3,,-48.4,,,,
pipe-a0-so2,whole sign-off of the A0 pipe again with the retimed siting registers: SIGNOFF PASS with 27 checks passed,signoff,7.2,0.0,6.6,0,0,8628.1,
ci-7,CI entry point in a fresh clone of commit 4c22f94 with both levels routed in A0 and B0: 33 of 33 steps passed in 5696 s,ci,,,,,,,
bench-3,sign-off bench and mutants of both levels after the directed runs and the colour check: pipe 30 of 30 and 18 of 20 and top 28 of 30 and 19 of 20,function,,,,,,,
pins-b0,B0 top pins held to A0's from the routed DEFs: 776 west and notch pins at the same place and 602 south pins in order; a copy with two planted faults fails,check,,,,,,,
top-a0-r3,A0 top with the tree repair and the scan exception: 57 router faults at the spine's west end and no parasitics,route,-128.7,,-15.3,,57,,
pipe-a0-so3,whole sign-off of the A0 pipe with the new grid at 0.408 um pins: every check but record passed (wire length 2.4% over the recorded run),signoff,4.2,,3.8,0,0,8592.8,
top-a0-r4,A0 top on wired pipe views and the new grid at density 0.62 (sign-off --only slack electrical clocks),signoff,-79.3,-3689.0,-3.3,0,4,,
top-a0-r5,A0 top with the tree repaired on the global routes before hold repair: -216 ps there and 1069 router faults after 10 rounds; stopped,route,-216.7,,-6.1,,1069,,
top-a0-r6,A0 top with the tree allowed to clock registers behind late inputs 60 ps late: 47 router faults at the spine's west end; stopped,route,-104.3,,2.1,,47,,
pipe-a0-so4,whole sign-off of the A0 pipe on the fixed RTL with output buffers and margin: every check but record passed (wire length renewed after),signoff,11.9,,4.2,0,0,8684.7,53152
top-a0-r7,A0 top on the fixed RTL with the routed ECO stage (sign-off --only slack electrical after the second ECO),signoff,-36.9,-110.6,0.0,0,0,9070.3,47408
checks-a0-2,own checks on the A0 layouts of top-a0-r7: flat timing -11.2 and -13.8 ps on request inputs; 22 clock pins over 60 ps; IR stack 1.41% with the top alone 1.685% on VDD,check,-11.2,,-13.8,,,,
b0-r1,B0 pipe and top routed with the A0 closure fixes: pipe timing passes and the top reads -6.1 ps setup on 3 ends in sign-off --only slack,route,-6.1,-12.3,0.0,0,0,9084.8,47071
ci-8,CI entry point in a fresh clone of commit d1d2ed9 in two lanes: 30 of 30 steps passed in 2270 s,ci,,,,,,,
top-a0-so2,whole sign-off of the A0 top at commit b387847: 24 passed; slack clocks drc levels open; ir (stale row) and record failed,signoff,-13.6,-36.4,1.9,0,667,9070.3,47408
pipe-a0-so5,whole sign-off of the A0 pipe at commit 8a9e9d1 after the record was renewed: SIGNOFF PASS with 29 checks passed,signoff,11.9,0.0,4.2,0,0,8684.7,53152
handoff-a0,make handoff for A0 at commit 7291728: both levels' GDS LEF Liberty at three corners netlist SPEF SDC by mode and sign-off reports,check,,,,,,,
pipe-b0-so1,whole sign-off of the B0 pipe at commit d772530: 28 passed; frozen (start without scan) and record (no B0 row) failed,signoff,2.1,0.0,5.5,0,0,8599.8,52043
pipe-a0-so6,whole sign-off of the A0 pipe with its SRAMs on a 4 nm grid: 28 passed; record failed on the wire length that the new placement moved by 3%,signoff,3.5,0.0,7.7,0,0,8584.4,
pipe-a0-so7,whole sign-off of the A0 pipe after the wire length was recorded again: SIGNOFF PASS with 29 checks,signoff,3.5,0.0,7.7,0,0,8584.4,
top-a0-r8,A0 top with the tree built to 30 ps of skew (sign-off --only slack clocks electrical): request inputs -65.6 ps at 95 ends and port registers 93.4 ps from the mean; reverted,signoff-only,-65.6,-1413.0,-23.0,0,,,
top-a0-r9,A0 top with the flow's port delays corrected on both sides and clock gates moved up in the ECO (sign-off --only slack): -105.2 ps setup and -42.5 ps hold; the setup side and the gate moves were taken out,signoff-only,-105.2,-293.6,-42.5,0,,,
top-a0-r10,A0 top with the flow's hold-side port correction (sign-off --only slack clocks electrical): -139.2 ps setup and -20.4 ps hold at FF; the correction was taken out,signoff-only,-139.2,-1697.0,-20.4,0,,,
top-a0-r11,A0 top with run top-a0-so2's settings and the two DRC fixes (sign-off --only slack electrical): -71.7 ps setup at 8 request ends; -11.7 ps hold on 2 scan inputs; 4 pins over the slew limit,signoff-only,-71.7,-179.4,-11.7,0,,,
top-a0-so3,whole sign-off of the A0 top on run top-a0-r11's layout at commit 0d67fef with the record written anew: 24 passed; slack and drc open; electrical failed; clocks and levels failed only on stale pending rows,signoff,-71.7,-179.4,-11.7,0,104,8939.7,
checks-a0-3,own checks on the A0 layouts of run top-a0-r11: flat timing fails on request ports (-54.4 ps) and scan hold (-5.6 ps); 35 top clock pins over 60 ps; IR stack 1.17% and top alone 1.717%; scan shift reset pass,check,-54.4,,-5.6,,,,
pipe-b0-so3,whole sign-off of the B0 pipe built from its frozen start with the logic kept at commit 1370f2a: 28 passed; frozen passes; slack failed (-31.9 ps setup),signoff,-31.9,-1478.0,-1.6,0,0,8527.8,
checks-b0-1,own checks on the B0 layouts of run b0-r2: flat timing -115.5 ps; 83 top clock pins over 60 ps; IR stack 2.885%; scan shift and reset pass; SLVT 17.6%; pipe 74.4% of free area,check,-115.5,,-1.8,,,,
pins-b0-2,make compare-pins on the routed tops of runs top-a0-r11 and b0-r2: 1380 of 1380 pins match; the planted copy fails on both faults,check,,,,,,,
top-b0-so1,whole sign-off of the B0 top on run b0-r2's layout at commit 1370f2a with the record written: 23 passed; frozen passes; slack open; ir drc lvs clocks electrical levels failed; drc and lvs from one GDS cell name shared by the top and the B0 pipe,signoff,-106.1,-13730.0,-4.3,0,57147,8983.2,
handoff-a0-2,make handoff for A0 on the layouts of runs pipe-a0-so7 and top-a0-r11: both levels' GDS LEF Liberty at three corners netlist SPEF SDC by mode and sign-off reports,check,,,,,,,
handoff-b0,make handoff for B0 on the layouts of run b0-r2: both levels' views and sign-off reports,check,,,,,,,
ci-9,CI entry point in a fresh clone of commit 25e227e in two lanes: 30 of 30 steps passed in 2147 s; layouts hash equal to the working build,ci,,,,,,,
pipe-a0-drc-seed2,second draw of the A0 pipe's DRC windows (--seed 2): passes; neither draw covers the 83 places of the M4 faults that the top's run finds in the pipe's geometry,signoff-only,,,,,0,,
pipe-a0-so8,whole sign-off of the A0 pipe after the clipped supply vias at the SRAM bars' ends were removed (commit 53a6396): SIGNOFF PASS with 28 checks,signoff,3.5,0.0,7.7,0,0,8584.4,
top-a0-so4,whole sign-off of the A0 top at commit 5464e99 (pipe of pipe-a0-so8; renamed pipe GDS; first ready-decision ECO): 25 passed; M4 faults gone; slack and drc open (10 ACTIVE.LUP.1 window markers); clocks failed (66.1 ps at word_ready's clock pin); electrical failed on a stale pending row,signoff,-37.1,-137.4,-4.7,0,10,8960.6,
pipe-b0-so4,whole sign-off of the B0 pipe rebuilt with the via removal from its frozen start: 28 passed; frozen passes; slack open (-27.5 ps setup at 97 ends),signoff,-27.5,-466.0,-0.6,0,0,8580.4,
top-a0-r13,sign-off slack electrical and clocks only on the A0 top of commit a9dba91 (hold buffers judged per corner; ready registers on a net within 15 ps of the mean): setup -6.1 ps at 6 ends; hold passes; stopped before clocks to build the next layout,signoff-only,-6.1,-24.6,,,,,
top-a0-r14,sign-off slack and electrical only on the A0 top of commit ce8e9c5 (repeater before the hop removed; hold buffers within 10 ps of setup trimmed): setup -8.4 ps at 5 ends; hold -2.5 ps at word_ready,signoff-only,-8.4,-19.7,-2.5,,,,
pipe-b0-r4,trial ECO on the routed B0 pipe (flow/trials/eco_sram_clock.tcl): two clock buffers at each view SRAM and a hold round; sign-off slack only: setup -31.6 ps at 116 ends and hold -6.1 ps; not kept,signoff-only,-31.6,-666.1,-6.1,,,,
top-a0-so5,whole sign-off of the A0 top at commit ce8e9c5 (ECO judging hold buffers per corner): 26 passed; clocks pass; slack open (-8.4 ps at 5 ends and hold -2.5 ps); drc open on 10 ACTIVE.LUP.1 window markers; electrical failed only on its stale pending row,signoff,-8.4,-19.7,-2.5,0,10,8954.7,
top-a0-r15,sign-off drc and lvs only on the A0 top's GDS merged again by commit 6287947 (only the pipe's via cells renamed) on the layout of top-a0-so5: no DRC marker; LVS passes,signoff-only,,,,,0,,
checks-a0-4,own checks on the A0 layouts of top-a0-r15: flat timing fails (-55.7 ps at res_data[72] and hold -37.3 ps at word_ready); top clock tree 50 pins over 60 ps at SS; IR stack 1.17% and top alone 1.718%; scan shift and reset pass; SLVT 24.7%,check,-55.7,,-37.3,,,,
top-b0-so2,whole sign-off of the B0 top at commit 6287947 on the pipe of pipe-b0-so4: 23 passed; lvs drc and ir pass (their rows stale); slack open (-8.5 ps at 2 ends and the pipes' period -19.4 ps); clocks open (port registers 70.0 ps); electrical open (2 pins); levels open,signoff,-8.5,-10.8,2.3,0,0,8809.5,
checks-b0-2,own checks on the B0 layouts of top-b0-so2: flat timing -19.4 ps inside the pipes and hold -4.1 ps; top clock tree 55 pins over at SS; IR stack 4.770% at the north pipes' view SRAMs; scan shift and reset pass; SLVT 17.7%,check,-19.4,,-4.1,,,,
pins-b0-3,pin comparison of the routed B0 top of top-b0-so2 against the A0 top of top-a0-r15: 1380 of 1380 pins match; the copy with two planted faults fails,check,,,,,,,
ci-10,CI entry point in a fresh clone of commit 00e3bcc after the disk guard: 30 of 30 steps passed in 2275 s; layouts hash equal to the working build,ci,,,,,,,
handoff-a0-3,make handoff for A0 on the layouts of runs pipe-a0-so8 and top-a0-r15: both levels' GDS LEF Liberty at three corners netlist SPEF SDC by mode and sign-off reports,check,,,,,,,
handoff-b0-2,make handoff for B0 on the layouts of runs pipe-b0-so4 and top-b0-so2: both levels' views and sign-off reports,check,,,,,,,
eco-a0-x1,probe on the A0 top of run top-a0-so5: the layout session's extraction reads 15% more wire capacitance than sign-off's; OpenROAD's extractor with the cut resistances equals sign-off's SPEF,probe,,,,,,,
top-a0-x2,sign-off slack electrical and clocks only on the A0 top after the ECO ran on sign-off's parasitics (commit be92635): setup -6.4 ps at 4 ends (credit_level to req_ready); hold passes; electrical and clocks pass,signoff-only,-6.4,-18.9,,,,,
pipe-b0-x5,sign-off slack electrical clocks and frozen only on the B0 pipe with seven buffers before each view SRAM's clock gate after the tree (layout run pipe-b0-r5): setup -3.2 ps at 1 end and hold -13.6 ps at FF at 63 view SRAM data inputs; the SRAMs are clocked 11 ps after the mean at SS and 66 ps after it at FF; not kept,signoff-only,-3.2,-3.2,-13.6,,,,
pipe-b0-x6,sign-off slack and electrical only on the B0 pipe whose view SRAMs' clock gates took a later tree net and one buffer by the inputs' slack on the built tree (layout run pipe-b0-r6): setup -14.4 ps at 42 ends and hold -30.5 ps at FF at 66; the SRAMs were clocked 110 ps after the mean at SS; not kept,signoff-only,-14.4,-257.0,-30.5,,,,
top-a0-x3,sign-off slack and electrical only on the A0 top after the ECO's threshold-voltage step (24 cells to SLVT) and clock-gate step: setup -4.1 ps at 3 ends (req_data[440] to tokens_left[2]); hold passes,signoff-only,-4.1,-4.8,1.7,,,,
top-b0-x3,sign-off slack electrical and clocks only on the B0 top rebuilt on the pipe of run pipe-b0-r7 (no SRAM change) with the ECO on sign-off's parasitics: top paths pass (setup +6.9 ps and hold +1.1 ps) but each pipe's period check -19.4 ps; port registers up to 70.6 ps from the mean at SS (147 over); electrical passes,signoff-only,6.9,,1.1,,,,
top-a0-x4,sign-off slack and electrical only on the A0 top with 147 cells to SLVT on paths within 10 ps (hold floor 10 ps): setup -0.7 ps at 2 ends behind an RVT port buffer; hold passes,signoff-only,-0.7,-0.7,1.7,,,,
pipe-b0-x8,sign-off slack and electrical only on the B0 pipe with its view SRAMs' clock gates moved to later tree nets on the routed layout (eco_sram_clock.tcl first form): setup -16.7 ps at 110 data inputs after hold buffers at their pins and hold -14.1 ps at FF at the write enables; not kept,signoff-only,-16.7,-465.3,-14.1,,,,
top-a0-x5,sign-off slack and electrical only on the A0 top with LVT swaps where SLVT did not fit and six clock gates moved later by 13 to 19 ps: setup passes (+10.2 ps) but hold -13.3 ps at SS at word_ready and -3.4 ps at FF at word[127]; not kept,signoff-only,10.2,,-13.3,,,,
pipe-b0-r9,B0 pipe ECO with a setup target of 25 ps: the view SRAMs moved 59 to 71 ps and their address and data inputs missed hold by 10 to 24 ps at FF with no point keeping the setup for two RVT buffers; not judged by sign-off,layout,,,,,,,
pipe-b0-r10,B0 pipe ECO with a setup target of 10 ps and SLVT hold buffers: the high view SRAM's gate took a tree net whose far driver made it 28 ps later than planned and its data inputs missed hold by up to 28.8 ps at FF; not judged by sign-off,layout,,,,,,,
pipe-b0-x11,sign-off slack only on the B0 pipe with its view SRAMs' gates two buffers later on the routed layout and SLVT hold buffers on their inputs' short paths (layout run pipe-b0-r11): setup -14.9 ps at 91 ends and hold -22.7 ps at FF at 51; not kept (runs/pipe-b0-r11.rst),signoff-only,-14.9,-392.6,-22.7,,,,
pipe-a0-so9,whole sign-off of the A0 pipe at commit 87cbd0c on the layout of run pipe-a0-so8: SIGNOFF PASS with 28 checks,signoff,3.5,0.0,7.7,0,0,8584.4,
top-a0-r19,A0 top ECO of commit 88bc2ac on sign-off's parasitics: 166 hold buffers out; 158 cells to a faster threshold voltage; no clock gate moved,layout,,,,,,,
top-a0-so6,whole sign-off of the A0 top at commit b95f5b6 on the layout of run top-a0-r19 and the pipe of pipe-a0-so9: SIGNOFF PASS with 29 checks (setup +7.5 ps and hold +1.9 ps),signoff,7.5,0.0,1.9,0,0,8959.8,
checks-a0-5,own checks on the A0 layouts of top-a0-so6: flat timing passes inside the top and across every crossing but fails on the top's ports (-65.4 ps at res_data[72] and hold -26.0 ps on inputs); top clock tree 37 pins over 60 ps at SS; IR stack 1.172% and top alone 1.718%; scan shift and reset pass; SLVT 24.8%,check,-65.4,,-26.0,,,,
top-b0-x4,sign-off slack electrical and clocks only on the B0 top that commit 5aac2e8 builds (ECO on sign-off's parasitics with the clock-gate and threshold-voltage steps; 342 cells swapped): setup -7.5 ps at one inter-pipe scan link and each pipe's period check -19.4 ps; hold +1.9 ps; electrical passes; clocks pass (port registers 20.0 ps at SS); the stale pending rows for electrical and clocks fail,signoff-only,-7.5,-7.5,1.9,,,,
pipe-b0-x12,sign-off slack and frozen only on the B0 pipe rebuilt with the repair free to swap like pins (repair_timing -skip_remap in place of keep_logic): frozen passes; setup -27.9 ps at 125 ends and hold +0.7 ps; no gain,signoff-only,-27.9,-718.1,0.7,,,,
pipe-b0-x13,sign-off slack only on the B0 pipe of x12 with the tree builder allowed to wait for late inputs: setup -27.9 ps at 125 ends as in x12; the tree builder sees the ports before the tree and so finds no late input; not kept,signoff-only,-27.9,-718.1,0.7,,,,
pipe-b0-x14,sign-off slack and frozen only on the B0 pipe of x12 whose repair also closes the ends within reach and prices 1% of the period at 10% of area: frozen passes; setup -7.1 ps at 2 ends (the view SRAMs' write enables) and hold +2.5 ps,signoff-only,-7.1,-8.0,2.5,,,,
pipe-b0-x15,sign-off slack frozen electrical and clocks on the B0 pipe of x14 with a repair of its routed layout: setup -5.7 ps at 1 end (the high view SRAM's write enable) and hold +9.7 ps; frozen and electrical pass,signoff-only,-5.7,-5.7,9.7,,,,
pipe-b0-x16,sign-off slack frozen electrical and clocks on the B0 pipe of x15 after the ECO that sizes the view SRAMs' clock branches (commit 57446da): setup +3.6 ps and hold +9.4 ps; frozen electrical and clocks pass; slack failed only on its stale pending row,signoff-only,3.6,0.0,9.4,,,,
pipe-b0-so5,whole sign-off of the B0 pipe at commit 44cf9a4 (frozen logic with pin swaps and ends within reach; routed repair; ECO of the view SRAMs' clock branches): SIGNOFF PASS with 29 checks,signoff,3.6,0.0,9.4,0,0,8601.8,
ir-b0-x1,own static IR check on the B0 pipe of pipe-b0-so5 and the B0 top of top-b0-x4: stack 4.789% on VDD; cause traced to the high view SRAM's VDD bars left one via each by the clipped-via removal; not mended,probe,,,,,,,
top-b0-x5,sign-off slack and electrical only on the B0 top on the pipe of pipe-b0-so5: setup -147.4 ps at 5 ends after the ECO moved the ready decision for a 6.4 ps miss; hold -18.1 ps at word_ready; electrical passes; the scan link and the pipes' period checks pass,signoff-only,-147.4,-569.0,-18.1,,,,
top-b0-x6,sign-off slack and electrical only on the B0 top whose ECO moves the ready decision only for misses over 20 ps: setup -12.9 ps at 2 ends (req_data[443] to req_ready and word_ready) and hold +8.8 ps; electrical passes,signoff-only,-12.9,-25.7,8.8,,,,
top-b0-x7,sign-off slack only on the B0 top whose ECO sizes up the slow-edged buffer on the worst path into req_ready and word_ready: setup -12.5 ps at 2 ends from req_data[440]; hold +8.8 ps,signoff-only,-12.5,-25.0,8.8,,,,
top-b0-x8,sign-off slack only on the B0 top whose ECO sizes up the slow-edged buffers on every path within 10 ps of the worst into req_ready and word_ready (two BUFx6f to BUFx12f): setup +5.8 ps and hold +8.8 ps; slack failed only on its stale pending row,signoff-only,5.8,0.0,8.8,,,,
top-b0-so3,whole sign-off of the B0 top of run top-b0-x8's layout at commit 8872298: stopped by hand after 13 checks had passed (slack frozen equiv lvs electrical among them) since the pipe's own clock-tree check then failed on the same pipe (run checks-b0-3),signoff-stopped,5.8,0.0,8.8,,,,
checks-b0-3,own checks on the B0 layouts of top-b0-x8 and pipe-b0-so5: flat timing -13.9 ps at the top's inputs only; pipe clock tree 61.6 ps at one SRAM clock buffer output at SS; top clock tree over 60 ps at every corner; IR stack 4.789%; scan shift and reset pass,check,-13.9,,12.5,,,,
pipe-b0-so6,whole sign-off of the B0 pipe whose ECO also keeps the slew at the clock branch's outputs (commit 17b2181): stopped by hand after 18 checks had passed (slack frozen routing bench among them) when the B0 top on its views missed by 40.7 ps,signoff-stopped,,,,,,,
top-b0-r9,B0 top built on the pipe of pipe-b0-so6: the ready decision missed by 40.7 ps before its ECO and the ECO's move of it read -192.0 ps; not judged by sign-off; the flow went back to the pipe of pipe-b0-so5 (commit ec23101),layout,-192.0,,-4.1,,,,
pins-b0-4,make compare-pins and compare-pins-bad on the A0 top rebuilt at commit ec23101 (byte for byte the layout of top-a0-so6) and the B0 top of top-b0-so4: 1380 of 1380 pins match; the planted copy fails on both faults,check,,,,,,,
pipe-b0-so7,whole sign-off of the B0 pipe at commit ec23101 (the pipe of pipe-b0-so5 built again; same figures): SIGNOFF PASS with 29 checks,signoff,3.6,0.0,9.4,0,0,8601.8,
top-b0-so4,whole sign-off of the B0 top at commit ec23101 on the pipe of pipe-b0-so7: SIGNOFF FAIL with 28 passed (slack frozen drc lvs levels among them); clocks fail (port registers 47.6 ps at SS) and ir fails (1.765% on VDD by the notch with the pipes' power counted),signoff,5.8,0.0,8.8,0,0,9083.1,
top-a0-so7,whole sign-off of the A0 top at commit 9e23811 (layout byte for byte that of top-a0-so6; functional constraints with the scan links' exception): SIGNOFF PASS with 29 checks (setup +7.5 ps and hold +1.9 ps),signoff,7.5,0.0,1.9,0,0,,
ci-11,CI entry point in a fresh clone of commit 9e23811 with an empty HOME: 30 of 30 steps passed in 2619 s beside the A0 top's whole run; the clone's pipe and A0 top layouts hash equal to the working build's,ci,,,,,,,
pipe-b0-s8a,B0 pipe with the view pair 0.200 um east on the M5 strap pitch (commit 5b9cbc9): sign-off slack only; setup -10.5 ps at the high view SRAM's clock gate enable and hold -2.4 ps at four write data inputs at FF,signoff-only,-10.5,,-2.4,,,,
pipe-b0-s8b,the same with the routing stage's repair run once more after the ECO's sizing (commit 622c0df): sign-off slack only; setup +1.4 ps and hold +4.6 ps,signoff-only,1.4,0.0,4.6,,,,
pipe-b0-so8,whole sign-off of the moved B0 pipe at commit 9767c2a: SIGNOFF PASS with 29 checks (setup +1.4 ps and hold +4.6 ps),signoff,1.4,0.0,4.6,0,0,8656.2,
ir-b0-x2,make ir on the moved B0 pipe and the B0 top of top-b0-r10: stack 2.893% (limit 3%) against 4.789%; fails on the shares (pipe fed by the top 2.358% and top alone 1.537% VDD and 1.582% VSS),check,,,,,,,
top-b0-r10,B0 top on the moved pipe with the notch row blocked at the floorplan (commit 9767c2a): global routes overflowed 55804 times; setup -65.5 ps at 373 ends after routing and -480.8 ps after the ECO; not judged by sign-off,layout,-480.8,,-2.6,,,,
top-b0-r11,B0 top on the pipe of pipe-b0-so7 with the notch row blocked at the floorplan (commit 170a326): 50 ends short after the tree's repair (worst -80.1 ps); stopped by hand in routing,layout-stopped,-80.1,,,,,,
pipe-b0-so9,whole sign-off of the B0 pipe restored to the layout of pipe-b0-so7 (commit 170a326): SIGNOFF PASS with 29 checks (setup +3.6 ps and hold +9.4 ps),signoff,3.6,0.0,9.4,0,0,8601.8,
top-b0-r12,B0 top on the pipe of pipe-b0-so7 with the notch row kept free after the tree (commit 5477c3a): placement as in top-b0-so4 (setup -24.6 ps and 37492 cells); routed setup -7.3 ps; after the ECO -4.0 ps with no gate of port registers over 20 ps from the mean,layout,-4.0,,10.0,,,,
top-b0-s8c,sign-off slack clocks and ir of the B0 top of top-b0-r12: setup -3.8 ps at req_ready from req_data[440] (2 ends); clocks and ir pass (VDD 0.939% and VSS 1.416%) so their pending rows go,signoff-only,-3.8,,10.1,,,,
top-b0-x9,B0 top of top-b0-r12 with buffers over 40 ps on the ready decision's late paths sized up: rebuffer789 became a BUFx12f and the path lost 5.3 ps; sign-off slack only (run top-b0-s8d) setup -8.9 ps,signoff-only,-8.9,,10.0,,,,
top-b0-x10,the same with the bound back at 50 ps and a reach of 80 um for the ready decision's clock: no tree net within reach came nearer the mean; ECO setup -4.0 ps as in top-b0-r12; not judged by sign-off,layout,-4.0,,10.0,,,,
top-b0-r13,the ready decision's registers keep their clock net and take the clock buffer where they qualified for it: word_ready only; req_ready's outputs kept 62.9 ps and its inputs' hold 14.9 ps at the ECO; ECO setup -4.2 ps; not judged by sign-off,layout,-4.2,,10.0,,,,
top-b0-r14,the same where the outputs keep 40 ps (req_ready and word_ready each take a clock buffer; the hold round mends hold): ECO setup +10.2 ps and hold +10.0 ps; sign-off slack only (run top-b0-s8e) setup +11.8 ps and hold +10.1 ps,signoff-only,11.8,0.0,10.1,,,,
top-b0-so5,whole sign-off of the B0 top of top-b0-r14 (commit 156e2d8): stopped by hand after 26 checks; slack passed (+11.8 ps) but clocks failed (word_ready 35.9 ps after the mean; its RVT clock buffer added 30.4 ps) and electrical failed (load_slew8794 at 328.1 ps),signoff-stopped,11.8,0.0,10.1,,,,
top-b0-r15,the ready decision's clock buffers are SLVT and drivers are sized up 20 ps inside the slew limit: sign-off slack clocks and electrical (run top-b0-s8f) pass slack (+11.7 ps) and clocks and fail electrical at load_slew8794 (328.1 ps) whose output the step did not read,signoff-only,11.7,0.0,10.1,,,,
top-b0-r16,drivers whose own output reads within 20 ps of the slew limit are sized up too (load_slew8794 to BUFx3): sign-off slack and electrical (run top-b0-s8g) pass with setup +11.6 ps and hold +10.0 ps; A0 rebuilds byte for byte,signoff-only,11.6,0.0,10.0,,,,
checks-b0-4,own checks on the B0 layouts of top-b0-r14 and pipe-b0-so9 (commit 156e2d8): flat timing -6.9 ps at the top's inputs only; top clock tree 122 pins over 60 ps at SS; IR stack 4.789%; scan shift and reset pass,check,-6.9,,18.1,,,,
checks-b0-5,own checks on the B0 layouts of top-b0-so6 and pipe-b0-so9 (commit b074b9b): flat timing -6.9 ps at the top's inputs only; top clock tree 122 pins over 60 ps at SS and 25 at TT and 20 at FF; IR stack 4.789% and the top alone 1.574% on VSS; scan shift and reset pass; SLVT 23.7%,check,-6.9,,18.1,,,,
pins-b0-5,make compare-pins and compare-pins-bad at commit b074b9b on the A0 top (byte for byte that of top-a0-so7) and the B0 top of top-b0-so6: 1380 of 1380 pins match; the planted copy fails on both faults,check,,,,,,,
top-b0-so6,whole sign-off of the B0 top at commit b074b9b (layout of top-b0-r16) on the pipe of pipe-b0-so9: SIGNOFF PASS with 30 checks (setup +11.6 ps and hold +10.0 ps; port registers 26.6 ps; drop 0.939% VDD and 1.416% VSS),signoff,11.6,0.0,10.0,0,0,8928.0,
ci-12,CI entry point in a fresh clone of commit b074b9b with an empty HOME: 30 of 30 steps passed in 2915 s beside the B0 top's whole run; the clone's A0 pipe and top and B0 pipe layouts hash equal to the working build's,ci,,,,,,,
top-b0-x11,B0 top with the notch row kept free after the tree on the moved pipe (pipe files of commit 622c0df in the working tree of commit a33b26d; the pipe rebuilt with the figures of pipe-b0-so8): global routes overflowed 54572 times against 14662 and 17 ends missed setup at global routing (worst -63.2 ps); stopped there; the build went back to the layouts of top-b0-so6,layout-stopped,-63.2,,,54572,,,
pipe-a0-so10,whole sign-off of the A0 pipe at commit b074b9b (layout byte for byte that of pipe-a0-so9): SIGNOFF PASS with 28 checks (setup +3.5 ps and hold +7.7 ps),signoff,3.5,0.0,7.7,0,0,8584.4,
bench-4,the bench's new ends of the slots and misses runs and the scan enable timing check on commit 8e4e788 and on the repair: slots fails with 4 errors (18 miss requests where 12 are due) and misses with 40 a_restart_step failures before; both pass after; scan_en untimed in both modes before and timed at all 39 ends of the synthesized pipe in shift mode after,check,,,,,,,
pipe-a0-s9a,A0 pipe on the repaired RTL with the flow of commit 8e4e788 (setup margin 10 ps): place setup +12.6 ps; the views give clk_core a minimum period of 693.6 ps,layout,12.6,0.0,8.0,,,8218.8,47852
pipe-b0-s9a,B0 pipe on the repaired RTL (setup margin 10 ps): ECO setup +2.0 ps and hold +8.8 ps by the flow; the views give clk_core a minimum period of 690.8 ps,layout,2.0,,8.8,,,8220.1,48054
top-a0-s9a,A0 top on pipe-a0-s9a: sign-off slack only setup -12.4 ps at word_ready (2 ends) and the period check -4.0 ps at all six pipe clock pins,signoff-only,-12.4,,7.2,,,8100.2,37701
top-b0-s9a,B0 top on pipe-b0-s9a: global routes overflowed 16141 times with setup -76.4 ps; ECO -8.0 ps by the flow; the router left 47 faults after the ECO and extraction found 48 nets short; not judged,layout-failed,-8.0,,7.2,16141,47,8085.8,37202
pipe-a0-s9b,A0 pipe at a setup margin of 20 ps (commit 96c924d): the views give 689.1 ps; sign-off slack in the whole run pipe-a0-so11,layout,13.1,0.0,9.8,,,8213.4,47667
pipe-a0-so11,whole sign-off of the A0 pipe of pipe-a0-s9b (commit 96c924d): SIGNOFF PASS with 28 checks (setup +5.6 ps and hold +5.4 ps; scan_en timed in shift),signoff,5.6,0.0,5.4,0,0,8776.2,53762
top-a0-s9b,A0 top on pipe-a0-s9b: sign-off slack only setup -9.7 ps at 33 ends (spine to u_pipe3 and u_pipe2 and request inputs) and hold +6.2 ps,signoff-only,-9.7,-161.6,6.2,,,8074.6,37470
pipe-b0-s9b,B0 pipe at a setup margin of 20 ps: its ECO chose a BUFx24 that legalization moved; sign-off slack only setup +0.7 ps and hold -7.2 ps at FF at the high view SRAM (7 ends),signoff-only,0.7,,-7.2,,,,
pipe-b0-s9c,B0 pipe with the ECO's cells no wider than those they replace (commit 6a9ff88): sign-off slack only setup +1.2 ps and hold +4.4 ps; views 689.3 ps,signoff-only,1.2,0.0,4.4,,,,
top-a0-s9c,A0 top with pipe clock pins moved to later tree nets at the ECO: no pin moved (u_pipe3's outputs keep 3.4 ps); layout as top-a0-s9b,layout,-9.7,,,,,,
top-b0-s9c,B0 top on pipe-b0-s9c with pipe clock pins moved at the ECO (u_pipe5 by 17.6 ps): sign-off slack only setup +8.1 ps and hold -12.7 ps at SS (u_pipe4 to the gather) and -6.1 ps at FF (u_pipe5's inputs),signoff-only,8.1,,-12.7,,0,,
top-a0-s9d,the same with a repair of every routed end short of hold at the ECO: the ECO's routing kept 536 faults; withdrawn,layout-failed,-9.7,,,,536,,
top-b0-s9d,the same on B0: 1340 cells changed and ECO setup -50.8 ps; withdrawn,layout,-50.8,,2.9,,0,,
top-b0-s9e,B0 top with the ECO of commit 6a9ff88: sign-off slack only setup +12.1 ps and hold -8.1 ps at SS at two gather registers beside u_pipe4,signoff-only,12.1,,-8.1,,0,,
top-a0-s9f,A0 top with one hold buffer at each routed end short of hold (commit 623c677; 7 buffers at word inputs): sign-off slack only setup -9.7 ps at 33 ends and hold +9.4 ps; listed open,signoff-only,-9.7,-161.6,9.4,,0,,
top-b0-s9f,B0 top with the same (2 buffers): sign-off slack only setup +12.1 ps and hold +0.5 ps,signoff-only,12.1,0.0,0.5,,0,,
pipe-b0-so10,whole sign-off of the B0 pipe of pipe-b0-s9c (commit 6a9ff88): SIGNOFF PASS with 29 checks (setup +1.2 ps and hold +4.4 ps; frozen passes),signoff,1.2,0.0,4.4,0,0,8835.4,54576
checks-a0-6,own checks on the A0 layouts of top-a0-s9f and pipe-a0-so11 (flow of commit 623c677): scan-timing passes (all ends of scan_en timed in shift); flat timing -7.2 ps top to pipe and hold -7.3 ps at the top's inputs; top clock tree 59 pins over 60 ps at SS; stack IR 2.257% with the pipe's share 2.247% and the top's 1.644%; SLVT 28.7%; scan shift and reset pass,check,-7.2,,-7.3,,,,377496
checks-b0-6,own checks on the B0 layouts of top-b0-s9f and pipe-b0-so10: scan-timing passes; flat timing -1.8 ps and hold -3.4 ps at the top's ports; top clock tree 28 pins over at SS and the pipe 2; the pipe's SLVT share 36.0%; stack IR 4.799%; scan shift and reset pass,check,-1.8,,-3.4,,,,
pins-b0-6,make compare-pins and compare-pins-bad on the tops of top-a0-s9f and top-b0-s9f: 1380 of 1380 pins match; the planted copy fails on both faults,check,,,,,,,
top-b0-so7,whole sign-off of the B0 top of top-b0-s9f at commit 00e0d7f on the pipe of pipe-b0-so10: SIGNOFF FAIL with 27 checks passed (setup +12.1 ps and hold +0.5 ps; frozen passes); crossings failed on the reset pins in shift mode (listed by commit d0a56a1) and exceptions on four bounds without a reason (commit 5c75955); --only runs of both pass on the same layout; clocks fails on port register skew 53.8 ps at SS (47 of 1052),signoff,12.1,0.0,0.5,0,0,8951.6,43605
rebuild-s9,make finish-top views-pipe (and B0's frozen starts) of both revisions from nothing in build/rebuild_s9 at commit 5c75955: the routed DEF and netlist of every level and the top's ECO database hash equal to those that the whole runs judged; the pipe's LEF and Liberty views too; the GDS files differ only in their date records,check,,,,,,,
top-a0-so8,whole sign-off of the A0 top of top-a0-s9f on the files of commit d0a56a1 on the pipe of pipe-a0-so11: SIGNOFF FAIL with 27 checks passed; slack open (setup -9.7 ps at 33 ends and hold +9.4 ps); clocks failed on port register skew 68.0 ps at SS and 43.6 ps at TT (16 of 1052); listed open since (commit 016ad7b),signoff,-9.7,-161.6,9.4,0,0,,54924
bench-5,sign-off mutant check of the pipe (A0 configuration) on the bench of commit 0fcb6b2: 30 of 30 caught and 18 of 20 in control; mutant 0 caught by test=slots; 96 and 104 survive,check,,,,,,,
top-b0-so8,whole sign-off of the B0 top of top-b0-s9f again at commit 016ad7b: SIGNOFF OPEN with 29 checks passed (crossings and exceptions among them); clocks open on the port register skew listed in signoff/pending,signoff,12.1,0.0,0.5,0,0,8951.6,43605
pipe-a0-s10a,A0 pipe with the upper pixel's compare in the decision stage (commit 3634df5) and a setup margin of 10 ps: views' minimum period 681.2 ps; 29.4% SLVT,finish,,,,,0,,53753
pipe-b0-s10a,B0 pipe of the same RTL: views' minimum period 684.2 ps; 35.9% SLVT (19799 of 55088),finish,1.8,,1.8,,0,,55088
pipe-b0-s10b,B0 pipe with the ECO's threshold-voltage step (commit a2dce41): 1620 cells to LVT; 33.0% SLVT; layout session's setup and hold unchanged at 1.8 ps,finish,1.8,,1.8,,0,,55088
pipe-a0-so12,whole sign-off of the A0 pipe of pipe-a0-s10a at commit a2dce41: SIGNOFF PASS with 28 checks (setup +13.6 ps and hold +1.3 ps; port register skew 20.3 ps; mutants 30 of 30 and 18 of 20),signoff,13.6,0.0,1.3,0,0,,
pipe-b0-so11,whole sign-off of the B0 pipe of pipe-b0-s10b at commit a2dce41: SIGNOFF PASS with 29 checks (setup +0.2 ps and hold +4.2 ps; frozen passes; port register skew 26.2 ps),signoff,0.2,0.0,4.2,0,0,,
top-a0-s10a,A0 top without clock gates on the request words and result registers (commit fbc77aa): the ECO stopped on a bracketed register name,eco,,,,,,,
top-a0-s10b,the same with the ECO mended (commit 6aa79b5): routed setup -28.6 ps before the ECO at sign-off's extraction and -28.8 ps after it in the layout session; withdrawn,eco,-28.8,,3.8,,,,
top-b0-s10a,B0 top without those gates: 40708 overflows on the global routes after their repair and setup -327 ps there; stopped,route,-327.1,,-20.4,40708,,,
top-a0-s10c,A0 top with the gates back and the port registers' gates moved on the routed tree (4 gates): routed setup -131 ps in the layout session; stopped,route,-131.2,,4.4,,,,
top-a0-s10d,A0 top with the gate moves on the global routes (12 gates; commit 0954fac): setup -4.1 ps there; -78.6 ps after detailed routing and -262 ps after the routed repair (layout session); stopped,route,-262.1,,5.1,,,,
top-b0-s10d,B0 top with the same (17 gates): the global routes failed on congestion in the spine (GRT-0232),route,,,,16160,,,
top-a0-s10e,A0 top with the gates sized first and moves within 15 um (commit 270d6d8; 4 sized and 7 moved): setup -31.7 ps on the global routes and -133 ps routed (layout session); stopped,route,-132.9,,0.9,,,,
top-b0-s10e,B0 top with the same (3 sized and 6 moved): the global routes failed on congestion as in top-b0-s10d,route,,,,14553,,,
top-a0-s10f,A0 top with the flow of commit a2dce41 and the ECO's fixes of commit 6aa79b5 on pipe-a0-s10a: routed -83.2 ps in the layout session; the ECO's move of the ready decision for a 20.2 ps miss at word_emits left sign-off setup -151.4 ps at word_ready (5 ends) and hold -2.1 ps at the fast corner (6 ends),signoff-only,-151.4,-561.5,-2.1,,,,
top-b0-s10f,B0 top with the same on pipe-b0-s10b: routed -73.5 ps in the layout session; the ECO left 94 ends short of hold and buffered none (most 20): sign-off setup -32.7 ps at req_ready (15 ends) and hold -33.3 ps at the fast corner (99 ends at request inputs),signoff-only,-32.7,-180.7,-33.3,,,,
top-a0-s10g,A0 top of top-a0-s10f with the ready decision moved only for misses over 40 ps (commit 0a081aa): the ECO ends at setup -5.2 ps and hold +0.4 ps in the layout session; 10 routed ends take a hold cell,eco,-5.2,,0.4,,,,
top-b0-s10g,B0 top of top-b0-s10f with up to 150 routed ends taking a hold cell: 77 cells among the request inputs and 2523 shorts after the router; the finish stopped on them (RCX-0577),eco,-584.0,,-25.9,,2523,,
top-b0-s10h,B0 top of top-b0-s10f laid out again at commit 0a081aa (the ECO buffers at most 20 routed ends): sign-off slack run top-b0-s10g-slack reads setup -32.7 ps at 15 ends and hold -33.3 ps at 99 request inputs at the fast corner,signoff-only,-32.7,-180.7,-33.3,,0,,47148
checks-a0-7,own checks on the A0 layouts of top-a0-s10g and pipe-a0-s10a (commit 0a081aa): scan-timing passes; flat timing inputs' setup -10.9 ps and hold -10.3 ps; top clock tree 116 pins over 60 ps at SS; stack IR 1.355% with the pipe's share 1.186% and the top's 1.577%; SLVT pipe 29.4% top 7.8% block 26.7%; scan shift and reset pass; proofs pass,check,-10.9,,-10.3,,,,368673
checks-b0-7,own checks on the B0 layouts of top-b0-s10h and pipe-b0-s10b: scan-timing passes; flat timing outputs -66.7 ps and hold -47.5 ps; top clock tree 79 pins over at SS; stack IR 4.802%; SLVT pipe 33.0% top 12.0% block 30.4%; channels 11.664 um; scan shift and reset pass; proofs pass,check,-66.7,,-47.5,,,,377676
pins-b0-7,make compare-pins and compare-pins-bad on the tops of top-a0-s10g and top-b0-s10h: 1380 of 1380 pins match; the planted copy fails on both faults,check,,,,,,,
top-a0-s10g-slack,sign-off slack only on the A0 top of top-a0-s10g (commit 0a081aa): setup -0.6 ps at one end (req_data[443] to req_ready) and hold -2.6 ps at six request inputs at the fast corner,signoff-only,-0.6,-0.6,-2.6,,,,
top-b0-s10g-slack,sign-off slack only on the B0 top of top-b0-s10h: setup -32.7 ps at 15 ends and hold -33.3 ps at 99 request inputs at the fast corner,signoff-only,-32.7,-180.7,-33.3,,,,
top-a0-so9,whole sign-off of the A0 top of top-a0-s10g at commit 0a081aa on the pipe of pipe-a0-s10a: SIGNOFF OPEN with 27 checks passed; slack open (setup -0.6 ps at one end and hold -2.6 ps at six request inputs) and clocks open (port register skew 35.7 ps at SS; 9 of 1052); mutants 28 of 30 and 19 of 20,signoff,-0.6,-0.6,-2.6,0,0,9030.1,46155
top-a0-s11a,A0 top ECO of commit ea3647d's first form on the routed top of top-a0-s10g: retaps within 30 um; a late gate's whole branch to SLVT after routing; 3 ps routed hold margin; one gate kept; ECO session setup +10.3 ps hold +3.8 ps,eco,10.3,,3.8,,,,
top-b0-s11a,B0 top the same on top-b0-s10h: 9 late branches kept and most undone for their inputs' setup; ECO session hold +4.7 ps,eco,,,4.7,,,,
top-a0-s11b,A0 top ECO of commit ea3647d (SLVT on the subset of a late branch nearest the mean): gates 35.1/35.5/27.1 ps late to 7.9/-3.4/16.4 ps in the ECO session; setup +10.3 ps hold +3.7 ps,eco,10.3,,3.7,,,,
top-a0-s11b-slack,sign-off slack only on the A0 top of top-a0-s11b: setup +13.1 ps and hold +0.3 ps; every item passes (the run fails only on the pending row that it no longer needs),signoff-only,13.1,,0.3,,,,
top-b0-s11b,B0 top ECO of commit ea3647d: 19 late branches take SLVT,eco,,,4.8,,,,
top-b0-s11b-slack,sign-off slack only on top-b0-s11b: hold +0.2 ps; setup -30.8 ps at req_ready and four preq_data paths into the pipes (7 ends),signoff-only,-30.8,-87.1,0.2,,,,
top-b0-s11c,B0 top ECO with BUFx12f before partition inputs that miss setup (10 buffers) and a 20 ps hold floor for clock buffers at request registers: sign-off slack run top-b0-s11c-slack setup -2.7 ps at req_ready alone and hold +3.0 ps,eco,-2.7,-2.7,3.0,,,,
top-b0-s11d,B0 top ECO with hold buffers out of late groups' inputs (57) and x1 gates on clock-buffered registers' late paths one size up: top-b0-s11d-slack setup -33.8 ps at req_ready and hold -8.6 ps at the slow corner; top-b0-s11d-clocks port register skew 34.6 ps at word_ready (1 of 1052); withdrawn,eco,-33.8,-91.0,-8.6,,,,
top-b0-s11e,B0 top ECO without the sizing and with the trimmed nets routed before the last steps: top-b0-s11e-slack setup -2.5 ps at req_ready and hold +2.3 ps,eco,-2.5,-2.5,2.3,,,,
top-b0-s11f,B0 top ECO of commit 8a4d3b1 (BUFx12f on slow edges of clock-buffered registers missing by over 30 ps): top-b0-s11f-slack setup +0.5 ps and hold +0.8 ps; top-b0-s11f-clocks port register skew 34.7 ps at word_ready against 34.48 ps (1 of 1052),eco,0.5,,0.8,,,,
top-b0-s11g,B0 top ECO with an RVT BUFx3 as the port registers' clock buffer: top-b0-s11g-slack setup -8.3 ps at req_ready and hold -0.2 ps; withdrawn,eco,-8.3,-14.0,-0.2,,,,
top-a0-so10,whole sign-off of the A0 top of top-a0-s11b at commit ea3647d on the pipe of pipe-a0-s10a: SIGNOFF PASS with 29 checks; setup +13.1 ps; hold +0.3 ps; port register skew 27.4 ps at SS; mutants 28 of 30 and 19 of 20,signoff,13.1,,0.3,0,0,9029.6,46148
top-b0-so9,whole sign-off of the B0 top of top-b0-s11f at commit 8a4d3b1 on the pipe of pipe-b0-s10b: SIGNOFF FAIL with 28 checks passed (slack frozen drc lvs among them); ir fails (1.583% on VSS at clkbuf_leaf_27_clk_core); clocks open (port register skew 34.7 ps at word_ready; 1 of 1052); mutants 28 of 30 and 19 of 20,signoff,0.5,,0.8,0,0,9112.6,47033
checks-a0-8,own checks on the A0 layouts of top-a0-s11b and pipe-a0-s10a (commit 8a4d3b1): scan-timing passes; flat timing passes setup (+4.6 ps) and misses hold at the inputs by 7.0 ps at the fast corner; top clock tree 85 pins over 60 ps at SS; stack IR 1.355% with the pipe's share 1.186% and the top's 1.577%; SLVT pipe 29.4% top 7.9% block 26.7%; scan shift and reset pass; proofs pass,check,4.6,,-7.0,,,,368666
checks-b0-8,own checks on the B0 layouts of top-b0-s11f and pipe-b0-s10b: scan-timing passes; flat timing outputs -66.7 ps and inputs' hold -25.4 ps (SS) and -10.9 ps (FF); top to pipe +1.1 ps; top clock tree 53 pins over at SS; stack IR 4.802% with the top's share 1.721%; SLVT pipe 33.0% top 12.3% block 30.4%; channels 11.664 um; scan shift and reset pass; proofs pass,check,-66.7,,-25.4,,,,377561
pins-b0-8,make compare-pins and compare-pins-bad on the tops of top-a0-s11b and top-b0-s11f: 1380 of 1380 pins match; the planted copy fails on both faults,check,,,,,,,
