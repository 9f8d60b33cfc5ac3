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
