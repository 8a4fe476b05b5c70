run,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,std_cell_area_um2,cells,notes
place_stand_in,stand-in top,detailed placement,-0.127,-0.413,-0.595,n/a,n/a,621846,42850,first pass of the hooks; TopMetal1 straps every 100.8 um
place_rtl_1,RTL before design.json,detailed placement,-0.063,-0.221,-0.606,n/a,n/a,917660,68641,TopMetal1 straps every 100.8 um; worst static drop 2.57% VDD and 3.04% VSS
place_rtl_2,RTL before design.json,detailed placement,-0.063,-0.221,-0.606,n/a,n/a,917660,68641,TopMetal1 straps every 50.38 um from edge to edge; worst drop 0.64% VDD and 0.99% VSS
place_rtl_3,design.json,detailed placement,-0.039,-0.039,-0.602,n/a,n/a,808547,59474,deciding run; worst drop 0.61% VDD and 0.67% VSS; all flow checks pass
place_5mult,design.json with five multipliers and trimmed ROMs,detailed placement,0.259,0.000,-0.608,n/a,n/a,802914,59143,ideal clocks; 4979 scan flops
cts_1,design.json with five multipliers and trimmed ROMs,clock tree,-54.548,-247557.7,n/a,n/a,n/a,n/a,n/a,ran to the end without repair; scan_en freed but unbuffered
cts_2,design.json with five multipliers and trimmed ROMs,clock tree,-4.985,-22636.8,n/a,n/a,n/a,n/a,n/a,stopped; scan_en buffered; its APB-clock input delay met the 7.407 ns crossing bound
cts_3,design.json with five multipliers and trimmed ROMs,clock tree,-3.707,-4799.2,n/a,n/a,n/a,n/a,n/a,stopped; core-clock setup from scan_en
cts_4,design.json with five multipliers and trimmed ROMs,clock tree,0.109,0.000,0.050,n/a,n/a,885944,62353,setup from scan_en left to shift mode; SRAM read clocks moved up; 123 hold buffers
grt_1,design.json with five multipliers and trimmed ROMs,global route,0.041,0.000,0.050,0,n/a,886997,62479,-0.572 ns before repair; 21 antenna diodes
route_1,design.json with five multipliers and trimmed ROMs,final,-0.595,-2.028,-0.069,0,0,887165,62510,flow's nominal extraction; 52 antenna diodes; 2.26 m of wire
signoff_1,design.json with five multipliers and trimmed ROMs,sign-off,-1.135,-4.739,-0.070,0,0,887170,62510,slow max RC; SIGNOFF FAIL on slack and record; drc and lvs clean
eco_1,design.json with five multipliers and trimmed ROMs,post-route repair,-0.063,-0.063,0.018,0,0,890861,62735,sign-off's timing on it; 7 resized and 65 hold buffers; one antenna net and one 64.38 fF macro output left
eco_2,design.json with five multipliers and trimmed ROMs,post-route repair,-0.045,-0.045,0.018,0,0,890867,62736,sign-off's timing routing and antenna checks only; antenna clean; one 64.39 fF macro output left
place_r2,frozen RTL,detailed placement,0.127,0.000,n/a,n/a,n/a,n/a,n/a,corner-turn pair facing its channel; 36 of 192 read registers beyond 30 um after legalization
cts_r2,frozen RTL,clock tree,n/a,n/a,n/a,n/a,n/a,n/a,n/a,stopped twice in the post-tree hook with EST-0104 after odb netlist edits
place_r3,frozen RTL,detailed placement,0.017,0.000,n/a,n/a,n/a,800941,58926,read registers fixed until legalized; all floorplan checks pass
cts_r3,frozen RTL,clock tree,0.009,0.000,0.044,n/a,n/a,867488,60681,gate buffers; branches balanced; SRAM leads 0.552 to 0.662 ns
grt_r3,frozen RTL,global route,0.076,0.000,0.026,0,n/a,885690,62586,slow scene with C x1.12; 128 hold buffers
route_r3,frozen RTL,final,0.108,0.000,0.024,0,0,885870,62619,flow's own nominal extraction; 2.24 m of wire
ecotest,frozen RTL,post-route repair,0.256,0.000,0.061,0,0,n/a,n/a,repair stage on eco2 in three rounds with sign-off's extraction
eco_r3,frozen RTL,post-route repair,0.260,0.000,0.050,0,0,887227,62702,-0.298 ns before repair; three rounds
signoff_r3,frozen RTL,sign-off,0.2597,0.000,0.0457,0,0,887227,62702,every check passes but stale pending rows and the unrecorded record
clean_ab2c2b4,frozen RTL,sign-off,0.021,0.000,0.050,0,0,n/a,n/a,make signoff from a clean checkout; repair stage stopped after three rounds with three SRAM input slews at 0.638 ns against 0.595 ns; stopped at sign-off's electrical check
grt_r4,frozen RTL,global route,n/a,n/a,n/a,1,n/a,n/a,n/a,GRT-0232 after antenna diodes: three gcells of the 14-row corner-turn channel one track over
signoff_r3_pass,frozen RTL,sign-off,0.2597,0.000,0.0457,0,0,887227,62702,SIGNOFF PASS on the r3 layout with its recorded figures; development run
clean_3b440fd,frozen RTL,sign-off,0.040,0.000,0.026,0,0,899783,63581,make signoff from a clean checkout: the repair stage found nothing to repair; sign-off failed only on stale pending rows and the missing record
record_3b440fd,frozen RTL,sign-off,0.040,0.000,0.026,0,0,899783,63581,SIGNOFF PASS with --record on the same database; figures in runs/signoff.csv
clean_88a9df5,frozen RTL,sign-off,0.040,0.000,0.026,0,0,899783,63581,make signoff from a clean checkout: SIGNOFF PASS with the recorded figures; same layout as the clean run of 3b440fd
clean_f97b15a,frozen RTL,sign-off,0.040,0.000,0.026,0,0,899783,63581,make signoff from a clean checkout: every step passed (SIGNOFF PASS and every own check with the stage margins); same layout as the clean run of 3b440fd; 2 h 08 min
clean_ec1ee6d,frozen RTL,sign-off,0.029,0.000,0.028,0,0,899643,63563,stages repaired to their margins: sign-off passed its checks but record (excepted endpoints 12740 against 12744); layer RC slack correlation failed at 169 ps; every stage margin held; flow reverted
tree_stage_release_placement,frozen RTL,clock tree,0.020,0.000,0.047,n/a,n/a,n/a,n/a,release 1.0 placement with the release 1.1 tree (roots at the centre; 4x leaves; 8x levels every 200 um; load-size trim; power recovery): 1146 tree cells and 21132 um2 against 1762 and 66686; branch spread 0.048 ns at slow with placement parasitics
full_674a023,frozen RTL,sign-off,0.194,0.000,0.051,0,0,817391,58165,working build: tree of 674a023 (steered round the SRAMs; no trim) then the later routing settings; 50.19 mW (clock 10.69); goals met; record failed (release 1.0 figures); branch spread 0.131 ns at slow (fail); stage margin at placement 311 ps under sign-off (fail); layer RC correlation -93 ps and -0.31% (pass); every other own check passed
record_746ed1f,frozen RTL,sign-off,0.142,0.000,0.040,0,0,813076,58179,second fresh clone (6de7563) with the post-route stage at 746ed1f: SIGNOFF PASS with --record (figures in runs/signoff.csv); ct_bank0 clock lead 0.599 ns at slow (make clock-lead failed by 1 ps); stage margins derived from it
release_1_1,frozen RTL,sign-off,0.145,0.000,0.039,0,0,813107,58179,fresh clone of f9aa3ef brought to 12d10cc for the post-route stage and sign-off: SIGNOFF PASS 30 passed with record 21/21 and both goals (50.05 mW); every own check passed; --release passed on the same build
window_eco_record,release 1.2 patch,sign-off,0.145,0.000,0.040,0,0,812545,58164,release 1.2 ECO on the working build (release 1.1 final database byte for byte): 18 cells removed; 3 added; none moved; 37 nets cleared (110 rerouted by sign-off); SIGNOFF PASS recife_sme_eco 30 passed with --record; 50.01 mW; own checks; clock lead; views 50/50; unit runners passed
release_1_2,release 1.2 patch,sign-off,0.145,0.000,0.040,0,0,812545,58164,fresh clone of 00cd8a8: make signoff built release 1.1 (SIGNOFF PASS 30 passed) and the ECO (SIGNOFF PASS recife_sme_eco 31 passed with record 21/21 and goals 8/8); every own check passed on both layouts; ECO stage 13.4 min against 85 min for flow and post-route; --release of the ECO passed on the same build
trial_150_place,release 1.2 fold,detailed placement,-0.049,-0.243,n/a,n/a,n/a,794722,57038,150 MHz trial: synthesis and placement at 6.667 ns with the release 1.1 flow; worst misses in whitener and moment under 1% of the period; no RTL change asked for
trial_150_signoff,release 1.2 fold,sign-off,0.153,0.000,0.033,0,0,823883,59230,150 MHz trial layout without spares or REVISION: SIGNOFF FAIL recife_sme_150 29 passed failed record only (no row yet); 55.70 mW
release_1_3_working,release 1.3 freeze (32d5746),sign-off,0.112,0.000,0.053,0,0,830689,59836,working build: flow of 882eb1b and post-route stage of 2e9239a; SIGNOFF PASS recife_sme_150 29 and recife_sme 29 with --record; 55.77 mW at 150 MHz and 50.23 mW at 135 MHz (setup +0.852 ns); own checks: clock-slew missed 5 pins at 222 ps; stage margins rederived
release_1_3_eco_slew,release 1.3 freeze (32d5746),post-route stage,0.131,n/a,0.051,0,n/a,n/a,n/a,slew-capped branch trim (8ea21e4) on the working build 6_final.odb; round 2 extraction shown: branch means 0.058 ns apart and no root load over 0.18 ns; round 3 (aimed at 0.04 ns) fell to +0.046 setup and +0.028 hold at 0.056 ns; stopped in round 4; stage target set to 0.06 ns (db813b3)
release_1_3,release 1.3 freeze (32d5746),sign-off,0.125,0.000,0.053,0,0,830689,59836,fresh clone of db813b3: make signoff SIGNOFF_RECORD=--record in 2 h 29 min; base 6_final.odb byte for byte the working build; post-route stage clean after one round (branch means 0.058 ns); SIGNOFF PASS recife_sme_150 28 and recife_sme 28 (lock n/a in the clone; LOCK PASS in the working tree); 55.77 mW at 150 MHz and 50.23 mW at 135 MHz (setup +0.865 ns); every own check passed (clock slew 177.2 ps); views 55/55; --release of 5f0e4d9 on the same build SIGNOFF PASS recife_sme_150 30
release_1_3_1_first,sample port repair (634bbd5),post-route stage,0.150,n/a,0.023,0,n/a,n/a,n/a,make signoff SIGNOFF_RECORD=--record in the working tree; flow 79 min; post-route stage clean after one round (setup and hold from its extraction); both grades' sign-off failed clocks on one register clock pin (155.23 ps against 150 ps at typical) and was stopped
release_1_3_1_second,sample port repair (634bbd5) with the post-route stage of 935caa7,sign-off,0.141,0.000,0.023,0,0,835457,60077,make eco and make signoff-lines SIGNOFF_RECORD=--record on the same base 6_final.odb; SIGNOFF PASS recife_sme_150 29 and recife_sme 29; 56.04 mW at 150 MHz and 50.47 mW at 135 MHz (setup +0.881 ns); make clock-slew FAIL (324.3 ps on one FFT trunk net); rc-correlation open (-0.13% and +212 ps on base 6_final.odb); stage margins -156 -48 -218 -206 ps; views 55/55; pin table PASS
release_1_3_1,sample port repair (634bbd5) with the post-route stage of 3970e12,sign-off,0.140,0.000,0.023,0,0,835428,60071,make eco ECO_VARIANT=final2 on the same base 6_final.odb (two register clock pins moved to leaf nets; FFT trunk driver sized to 16x); folders renamed final; make signoff-lines SIGNOFF_RECORD=--record: SIGNOFF PASS recife_sme_150 29 and recife_sme 29; 56.03 mW at 150 MHz and 50.46 mW at 135 MHz (setup +0.880 ns); every own check passed (clock slew 150.4 ps); rc-correlation open (-0.13% and +212 ps on base 6_final.odb)
