run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,core area um2,utilization %
slice-r01,npf_slice,placement,-239.2,-369124.3,6.3,,,35411.9,62.10
slice-r01-repair,npf_slice,placement with setup repair,-82.0,-41816.2,5.0,,,35411.9,61.23
slice-r02,npf_slice,placement with setup repair,-108.7,-61967.9,-8.1,,,35021.4,62.34
slice-r03,npf_slice,placement with setup repair,-139.8,-97720.3,6.2,,,35021.4,62.81
slice-r04,npf_slice,placement with setup repair,-89.0,-31015.5,4.8,,,35021.4,62.99
top-r01,npf,placement with setup repair,-315.6,-15988.4,-1.5,,,293246.3,72.93
top-r02,npf,placement with setup repair,-404.4,-12871.2,0.1,,,293246.3,72.91
top-r03,npf,placement with setup repair,-148.9,-4521.9,4.7,,,293246.3,72.91
top-r04,npf,placement with setup repair,-148.9,-4521.9,4.7,,,293246.3,72.91
slice-r05,npf_slice,placement with setup repair,9.7,0.0,4.4,,,35021.4,64.89
slice-r06,npf_slice,placement with setup repair,12.6,0.0,6.2,,,36710.1,61.48
top-r05,npf,placement with setup repair,27.0,0.0,2.7,,,305108.5,73.62
slice-r06-grt,npf_slice,global route (failed with overflow),,,,73363,,36710.1,67.0
slice-r07-grt,npf_slice,global route (failed with overflow),,,,78812,,36710.1,
slice-r08-grt f3,npf_slice,global route (stack macros at the east edge; density 0.60),,,,6218,,36710.1,
slice-r08-grt f3,npf_slice,global route (as above; density 0.55),,,,2081,,36710.1,
slice-r08,npf_slice,GDS (netlist of slice-r06; project clock tree settings),-11.5,-1237.4,,1752,8,36710.1,64.8
slice-r09,npf_slice,GDS (7562 flip-flops; outline of slice-r06),-51.0,-3085.3,10.8,,0,36710.1,63.0
slice-r10,npf_slice,GDS (bank clock enable from a registered flag),5.0,0.0,4.8,,0,36710.1,63.5
slice-r11,npf_slice,GDS (outline for 62% final),-25.7,-1995.4,6.4,,0,37637.1,62.0
slice-r12,npf_slice,GDS (repair on the routed layout),2.9,0.0,6.4,,0,37637.1,61.7
slice-r13,npf_slice,GDS (layout constraints with scan_en free),6.0,0.0,6.7,,0,37637.1,61.7
top-r06,npf,GDS (scratch; slice of slice-r08),-324.9,,-14.6,,0,,
top-r07,npf,GDS (delivery gates from the east ingress),-75.5,-11902.6,-18.3,,0,,
top-r08,npf,GDS (repair on the routed layout),-24.1,-4192.5,13.9,,0,,
top-r09,npf,GDS (layout constraints with scan_en free),-361.1,-41658.0,3.2,,0,,
top-r10,npf,GDS (scan ports' setup left to shift mode in the layout constraints),-23.3,,13.3,,0,311554.1,
slice-r14,npf_slice,GDS (M5 straps every 2.7 um; scratch),0.5,0.0,4.9,,0,37637.1,
slice-r15,npf_slice,GDS (grid of slice-r14; repair reads constraints on extracted parasitics),1.2,0.0,5.2,,0,37637.1,62.36
top-r11,npf,GDS (reset copies with the synchronizer; reg_rst_n removal repaired),-68.5,-1412.4,13.1,,0,311554.1,
top-r11-fence40,npf,global route (request cluster fenced 40 um at the west end),,,,201% at (37.6 226.9),,311554.1,
top-r11-fence100,npf,global route (inclusive fence 100 um),,,,354% at (92.3 53.6),,311554.1,
top-r11-fence16,npf,global route (request cluster fenced 16 um),,,,195% at (13.7 226.9),,311554.1,
top-r12,npf,GDS (repair reads constraints on extracted parasitics),7.8,0.0,12.7,,0,311554.1,
top-r13,npf,GDS (clk outputs aimed at the block's mean clock arrival),3.3,0.0,13.6,,0,311554.1,
top-r14,npf,GDS (M7 pairs every 5.4 um; M8 and M9 1.92 um),0.8,0.0,12.2,,0,311554.1,
top-r15,npf,GDS (routed repair aims at 30 ps; sign-off -2.2 ps),18.8,0.0,3.6,,0,311554.1,
top-r16,npf,GDS (routed repair aims at 45 ps with further rounds),18.5,0.0,3.3,,0,311554.1,
top-r17,npf,GDS (port reference of the slow corner; aims for flat timing on outputs and input hold),3.6,0.0,13.4,,0,311554.1,
slice-r16,npf_slice,GDS (clk pin beside the register centroid; gates at their sinks' centroids; LVT tree; chains by clock net),18.2,0.0,8.7,,,37637.1,
slice-r17,npf_slice,GDS (delay cells freed for hold repair; sign-off slack +1.3 ps),0.9,0.0,12.5,,,37637.1,
slice-r18,npf_slice,GDS (routed repair aims at 10 ps of setup),11.3,0.0,11.7,,,37637.1,
slice-r19,npf_slice,GDS (x16 buffers inside the tree),8.9,0.0,14.5,,0,37637.1,59.88
top-r18,npf,GDS (slices r17; gates at centroids and LVT tree; clk pin over the west channel),26.2,0.0,8.3,,,311554.1,
top-tB,npf,GDS (scratch; trunk by hand down the west channel with taps and trims; dropped),-45.9,-11343.7,17.3,,,311554.1,
top-r20,npf,GDS (slices r18; clk pin over the middle of the block),32.2,0.0,6.0,,,311554.1,
top-r21,npf,GDS (slices r19),39.5,0.0,15.1,,0,311554.1,
top-r22,npf,GDS (delay cell ahead of reg_rst_n's reset bypass; sign-off slack +5.2 ps),11.8,0.0,14.8,,0,311554.1,
slice-r20,npf_slice,GDS (scratch; lane offer drop and the first replay rotation),11.3,0.0,11.5,,0,37637.1,
top-r23,npf,GDS (scratch; slices r20),45.4,0.0,14.3,,0,311554.1,
slice-r21,npf_slice,GDS (lane offer drop and replay rotation; built again from empty by make signoff),12.2,0.0,13.7,,0,37637.1,60.25
top-r24,npf,GDS (slices r21; built again from empty by make signoff),44.8,0.0,10.2,,0,311554.1,
