run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
rru_slice_route_r1,rru_slice,9c09d22+,detailed route,0.0033,0,0.0099,0,638,5049,vias on tag RAM pins break M4 end-of-line rules; M5 kept off the pin columns
rru_slice_route_r2,rru_slice,9c09d22+,detailed route,,,,0,2,,wire from the lowest pin of an upper bank too near the lower bank; lower bank one row down
rru_slice_signoff_r1,rru_slice,9c09d22+,signoff,0.0174,0,0.0050,0,0,4995,four inputs without a port buffer; every input buffered in placement
rru_slice_signoff_r2,rru_slice,d545106+,signoff,0.0119,0,0.0027,0,0,4972,all layout and timing checks pass; bench credits run and slice rate goal open
rru_slice_signoff_r3,rru_slice,0ef4fc3+,signoff,0.0119,0,0.0027,0,0,4972,same layout on the new RTL; bench passes; gatesim from random start states fails in the top's flit_ingress
longan_rru_place_arrays,longan_rru,0ef4fc3+,placement,0.0259,0,,,,,strip registers set down in arrays under their columns; fences had left the logic no room
longan_rru_grt_first,longan_rru,0ef4fc3+,global route,-0.2457,-59.25,0.0032,0,,,sector bus on M2 and M3 behind chains of small buffers; long nets kept to M4 to M7
longan_rru_route_grid,longan_rru,0ef4fc3+,detailed route,-0.0268,,-0.0306,0,31632,,slice obstruction past its outline and over its pins; pins opened in a copy of the abstract
longan_rru_route_r1,longan_rru,0ef4fc3+,detailed route,0.0006,0,0.0041,0,0,5811,band straps held back from the slice edges; clean route and merged GDS
rru_slice_signoff_r4,rru_slice,ff29e26,signoff,,,,0,0,,run stopped: the fill alternation changed the RTL under it
rru_slice_signoff_r5,rru_slice,8ae9871,signoff,0.0105,0,0.0063,0,0,5298,five slews 1.2 ps over the limit; gate-level reset_both seed 1 on a one-cycle reset pulse
rru_slice_signoff_r6,rru_slice,fcc88f2,signoff,0.0141,0,0.0055,0,0,5284,SIGNOFF PASS; utilization 58.2% against the 56% plan
longan_rru_route_r2,longan_rru,fcc88f2+,detailed route,0.0025,0,0.0077,0,34,5733,mesh 2.0 um every 10.8 um; ports rebuffered after repair; 34 M7 end-of-line markers at the north pins
longan_rru_signoff_r1,longan_rru,0ef4fc3+,signoff,0.0035,0,-0.0020,0,14749,5733,20 checks pass; grid cut pitches, slice abstract, mesh width, a port buffer and the slice's bench fail
longan_rru_signoff_r2,longan_rru,7723563,signoff,0.0169,0,0.0032,0,0,5443,28 checks pass; VSS drop 2.02% against 2.0%; bumps moved after it
rru_slice_signoff_r7,rru_slice,98f2777,signoff,0.0200,0,-0.0009,0,0,5332,taller slice 21674 um2; hold -0.9 ps at scan_in[3] on extracted wires; bench runs on an unfinished testbench
rru_slice_signoff_r8,rru_slice,3171ea6,signoff,0.0072,0,0.0064,0,0,5332,all checks pass but record (outline changed); hold repaired on extracted routes with a 6 ps margin
longan_rru_route_r3,longan_rru,98f2777+,detailed route,0.0105,0,0.0076,0,316,,taller block; strip M5 straps at the slice ingress edges; vias dropped on pins into slice M6
longan_rru_route_r4,longan_rru,98f2777+,clock tree,,,,,,,slice clock balance within 8 ps not reached; stage stopped
longan_rru_route_r5,longan_rru,3171ea6,detailed route,0.0043,0,0.0102,0,0,,straps kept off ingress edges; slice clocks on BUFx12f (-5.8/-8.4 ps); clean
release_r1_rru_slice,rru_slice,df66446,signoff,0.0072,0,0.0064,0,0,5332,make signoff on a clean checkout; SIGNOFF PASS (29 checks)
release_r1_longan_rru,longan_rru,df66446,signoff,0.0096,0,0.0101,0,0,5265,make signoff on a clean checkout; SIGNOFF PASS (30 checks); IR 1.47/1.42%
longan_rru_signoff_r3,longan_rru,4adf682,signoff,0.0020,0,0.0107,0,0,5478,26 checks pass; VSS drop 2.18% at the strip's west end; levels failed on the slice's stale record
longan_rru_route_r6,longan_rru,aa3c099+,detailed route,0.0022,0,0.0070,0,630,,M5 straps every 5.4 um: V7 cuts of the new stacks meet the slice grid's M7 straps; withdrawn
longan_rru_route_r7,longan_rru,f0e51c4,detailed route,0.0075,0,0.0103,0,0,,allowance only on the losing ports (1,200 fewer hold buffers); VSS drop 2.30% then 2.04% with VSS bumps at the west end
longan_rru_route_r8,longan_rru,7f0beed,detailed route,0.0067,0,0.0106,0,0,,M5 straps 0.216 um wide; allowance only on the losing ports; IR 1.47/1.42%
release_r2_rru_slice,rru_slice,ff6256b,signoff,0.0072,0,0.0064,0,0,5332,make signoff on a clean clone with --record; SIGNOFF PASS (28 checks)
release_r2_longan_rru,longan_rru,ff6256b,signoff,0.0096,0,0.0101,0,0,5265,make signoff on a clean clone with --record; SIGNOFF PASS (29 checks); flat timing passes SS and FF
release_r2_rru_slice_eco,rru_slice,ff6256b,signoff,0.0172,0,0.0064,0,0,5336,ECO of the same run; SIGNOFF PASS (29 checks); frozen keeps placement but 17 resized cells
release_r2_longan_rru_eco,longan_rru,ff6256b,signoff,0.0096,0,0.0101,0,0,5265,ECO of the same run; SIGNOFF OPEN (29 checks pass); mutants 25 of 30 then 27 of 30 with the bench of 82b9f52
release_r3_rru_slice,rru_slice,c3f2c09,signoff,0.0072,0,0.0064,0,0,5332,release 1.0: make signoff on a clean clone with --record; SIGNOFF PASS (28 checks); layout identical to release_r2
release_r3_longan_rru,longan_rru,c3f2c09,signoff,0.0096,0,0.0101,0,0,5265,release 1.0; SIGNOFF PASS (29 checks); mutants 27 of 30 and 19 of 20; head latency 11; flat timing passes SS and FF
release_r3_rru_slice_eco,rru_slice,c3f2c09,signoff,0.0172,0,0.0064,0,0,5336,ECO of the same run; SIGNOFF PASS (29 checks); head latency 10; stride 1000
release_r3_longan_rru_eco,longan_rru,c3f2c09,signoff,0.0096,0,0.0101,0,0,5265,ECO of the same run; SIGNOFF PASS (30 checks); mutants 27 of 30 and 19 of 20; flat on the sign-off parasitics
queue_pairs_rru_slice,rru_slice,f1553c3,bench coverage mutants,,,,,,,bench with six held-sector patterns; mutants 29 of 30 and 17 of 20 as in release_r3; coverage 98.4/97.9%
queue_pairs_longan_rru,longan_rru,f1553c3,bench coverage mutants,,,,,,,+test=credits 25414 cycles; mutants 27 of 30 and 19 of 20 as in release_r3; coverage 98.6/97.6%
queue_pairs_rru_slice_eco,rru_slice,f1553c3,bench coverage mutants,,,,,,,patched bench; mutants 29 of 30 and 17 of 20 as in release_r3
queue_pairs_longan_rru_eco,longan_rru,f1553c3,bench coverage mutants,,,,,,,patched bench; +test=credits 26104 cycles; mutants 27 of 30 and 19 of 20 as in release_r3
cg_slice_r1,rru_slice,fd3afcf,signoff,0.0142,0,0.0056,0,0,4630,first gated slice on 461 rows; electrical fails on the scan_en tree (0.3416 ns against 0.32 ns); 23.97 mW
cg_top_r1,longan_rru,fd3afcf,signoff,-0.0043,-0.0043,0.0065,0,0,5126,first gated top; setup into ret_ready[5] misses; clock-pin slew 86.8 ps at TT; VDD drop 9.11% at the north band
cg_slice_r2,rru_slice,e4c8caf+,signoff slack electrical,0.0155,0,0.0065,0,,,scan_en tree repaired on global routes with the case lifted
cg_top_r2,longan_rru,e4c8caf+,detailed route,0.0022,0,0.0102,0,0,,flops shared out among gates by place; median farthest flop 13.1 um; one gate 147 um away
cg_slice_r3,rru_slice,e4c8caf,signoff slack electrical clocks power,0.0059,0,0.0044,0,,4714,ret_ready at 700 ps and gates at the centre of their flops; 24.0 mW
cg_top_r3,longan_rru,e4c8caf,signoff slack electrical clocks power,0.0256,0,0.0053,0,,,gates at the centre of their flops (farthest flop 25.2 um); 30.3 mW own; IR not run
cg_top_r4,longan_rru,f261878+,detailed route,-0.1082,-24.593,0.0082,0,0,,M8 pairs spread evenly; a fourth pair over the strip; sector bus to column 3 misses setup
cg_top_r5,longan_rru,f261878+,signoff slack electrical clocks power ir,0.0172,0,0.0006,0,,,M8 straps from 3.9 um; VDD drop 12.05% at the north edge
cg_top_r6,longan_rru,154aaa7,signoff slack electrical clocks power ir,0.0098,0,0.0106,0,,,M8 straps from 3.0 um and a narrow VDD strap at the north edge; VDD drop 1.37%
release_r4,both,060997f,make signoff,0.0059,0,0.0044,0,0,4714,frozen levels SIGNOFF PASS; stopped in flat timing: shift sessions found no clock behind the gates
release_r5,both,0e4a69d,make signoff,,,,,,,stopped in its first run: the slice ECO's frozen list named release 1.0 cells
release_r6,both,4d337c2,make signoff,,,,,,,stopped in its first run: the shift fix of flat timing timed scan_en as data
release_r7,both,f88c4d4,make signoff,0.0059,0,0.0044,0,0,4714,frozen levels SIGNOFF PASS and flat timing pass; pin table header fails; ECO stages and proof pass; stopped in the ECO's whole runs
release_r8,both,d8bf716,make signoff,0.0059,0,0.0044,0,0,4714,release 1.1: all four configurations SIGNOFF PASS; every project check passes but targets (tag RAM power); ECO flat timing pass (func SS +2.7 ps); make handoff 44 views
spares_r1,rru_slice,f514c71,signoff --only logic electrical,,,,0,,4815,first slice with spare cells: structure equiv rtl crossings pass; scan_out[0] meets logic without a buffer; scan outputs buffered
spares_r2,both,6277451,signoff,0.0148,0,0.0050,0,0,4815,slice 28 checks pass but record; utilization 57.06% over 56% within one point; block flow setup 0.12 ps then +11.06 ps with a 10 ps routed setup margin
spares_r3,both,c057243,signoff,0.0075,0,0.0050,0,0,4779,slice hold margin 13 ps: utilization 56.89%; slice passes but record (power moved); block flow +13.46 / +8.82 ps
metal_r1,longan_rru,c057243+,signoff --only,0.0164,0,0.0056,0,0,5212,metal ECO: 31 spares 51 nets; frozen structure equiv rtl electrical slack pass; equivalence reset scan checks pass
release_r9,both,de3f060,make signoff,0.0075,0,0.0050,0,0,4779,release 1.2: all five configurations SIGNOFF PASS; every project check passes but targets (tag RAM power); metal ECO flat func SS +5.8 ps; make handoff 55 views
recovery_h1,both,86702a2,signoff --only,0.0077,0,0.0077,0,0,4659,delay cells in hold repair: slice hold 159.5 um2 and 24.31 mW; block hold 153.5 um2 and own 28.80 mW
recovery_m1,rru_slice,86702a2+,detailed route,0.0049,0,0.0055,0,0,4650,slice hold margin 5 ps on estimates: routed repair added 694 hold cells and took 9 ps of setup; margin stays 13
recovery_r1,rru_slice,751a1b7,signoff --only,0.0100,0,0.0090,0,0,4657,recovery stage on routed slice: 1682 cells resized and 0.047 mW saved; bank map ECO stage +9.1 ps
recovery_t1,longan_rru,4a6563d,flow,0.0123,0,0.0053,0,0,4827,no hold repair on global routes: 1292 hold cells (106.8 um2) in place of 7203 on the gated slice
dev_r10,both,4a6563d,signoff --record,0.0099,0,0.0055,0,0,4692,gated slice and block SIGNOFF PASS 28 and 29; ECOs PASS 29 and 30; flat FF hold -3.2 ps at slice scan_in; pins moved
pins_r1,both,9ecb1b4,signoff --only,0.0013,0,0.0015,0,0,4677,pins from release 1.2 plan: slice 21.94 mW; block own 27.75 mW; flat FF hold +3.0 ps
stale_s1,rru_slice,9716239,signoff --only,0.0033,0,0.0079,0,0,4658,sector marks in the slice; bank map ECO resizes 202 and moves 224 cells; ECO sign-off +2.6 ps setup and +0.6 ps hold
stale_t1,longan_rru,7c7d7fd+,flow,0.0107,0,0.0064,0,0,,marks in the strip on slice views without the arrival bit fix
stale_t2,longan_rru,9716239,signoff --only,-0.0307,-16.539,0.0049,0,0,5161,sector bus to column 3 misses setup by 30 to 37 ps; routed repair stops on its area price
stale_t3,longan_rru,9716239+,detailed route,,,,,133131,,issue register moved between the banks of columns 1 and 2; router gives up
stale_t4,longan_rru,9716239+,global place,,,,,,,issue register in a placement region; placer stops with an internal error
stale_t5,longan_rru,9716239+,clock tree,,,,,,,area price 20 from placement on; slices' clock not balanced within 10 ps
stale_t6,longan_rru,c9a1a28,signoff --only,0.0092,0,-0.0006,0,0,5104,area price 20 on the route stage: setup met; sign-off hold -0.6 ps at ret_ready[4] into slice 4
stale_t7,longan_rru,5875a3a,signoff --only,0.0092,0,0.0073,0,0,5106,routed hold margin 10 ps; block ECO +9.2 / +7.7 ps; flat func SS +9.2 ps and FF hold +5.5 ps
stale_t8,longan_rru,a037d3a,signoff --only,0.0092,0,0.0073,0,0,,SLVT cells with 60 ps of slack swapped to LVT after the routed repair: 1791 swapped; 26.0% SLVT; slack and electrical pass
release_r10,both,5875a3a,make signoff,0.0033,0,0.0073,0,0,4689,four configurations SIGNOFF PASS; metal ECO fails design on 13 bench runs; targets fail on tag RAM power and block SLVT 31.1%
release_r11,both,a5de0dd,make signoff,0.0033,0,0.0073,0,0,4689,release 1.3: all five configurations SIGNOFF PASS; every project check passes but targets (tag RAM power); block SLVT 26.0%; flat func SS +9.2 ps and FF hold +5.5 ps
