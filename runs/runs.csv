run,level,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
rru_slice_route_r1,rru_slice,9c09d22+,detailed route,0.0033,0,0.0099,0,638,5049,vias on tag RAM pins break M4 end-of-line rules; M5 kept off the pin columns
rru_slice_route_r2,rru_slice,9c09d22+,detailed route,,,,0,2,,wire from the lowest pin of an upper bank too near the lower bank; lower bank one row down
rru_slice_signoff_r1,rru_slice,9c09d22+,signoff,0.0174,0,0.0050,0,0,4995,four inputs without a port buffer; every input buffered in placement
rru_slice_signoff_r2,rru_slice,d545106+,signoff,0.0119,0,0.0027,0,0,4972,all layout and timing checks pass; bench credits run and slice rate goal open
rru_slice_signoff_r3,rru_slice,0ef4fc3+,signoff,0.0119,0,0.0027,0,0,4972,same layout on the new RTL; bench passes; gatesim from random start states fails in the top's flit_ingress
