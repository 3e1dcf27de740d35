run,level,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,note
ft-01,field_tree,2026-12-25,f0ae30d,place,-66.1,-34621,1.9,,,10218,51.4,"LVT and RVT netlist; scan_en SE paths and the 22-cell level-0 compare fail; next: SLVT in synthesis, flow budget for scan_en"
ft-02,field_tree,2026-12-25,f0ae30d,grt,15.8,0,9.9,15076,,10243,51.6,"row on the south edge, level 2 above the low pair; GRT-0116, 612 nets across 326 tracks; WNS and hold after CTS"
ft-03a,field_tree,2026-12-25,f0ae30d,grt,3.9,,,5166,,10540,53.1,"row centred; inputs at the south-west corner crowd the strip at the level-2 read pins"
ft-03b,field_tree,2026-12-25,f0ae30d,grt,26.9,0,,23,,10450,52.6,"inputs from 48.8 um; layer capacity held back 0.3/0.2/0.2/0.15"
ft-03c,field_tree,2026-12-25,f0ae30d,grt,-71.2,,,4036,,10641,54.0,"140.40 um core; dropped"
ft-03d,field_tree,2026-12-25,f0ae30d,grt,20.2,,,2144,,10596,53.8,"140.40 um core, 1 um gaps beside level 2; dropped"
ft-03e,field_tree,2026-12-25,f0ae30d,grt,-24.0,,,1404,,10529,53.0,"140.94 um, 1 um gaps beside level 2"
ft-03f,field_tree,2026-12-25,f0ae30d,grt,-7.9,,,6375,,10627,53.5,"placement density 0.5"
ft-03g,field_tree,2026-12-25,6bb4cda,grt,-118.8,,,12354,,10493,52.8,"placement density 0.75"
ft-03h,field_tree,2026-12-25,6bb4cda,grt,-142.0,,,5431,,10547,53.1,"level 2 in the north-west corner, pins east"
ft-03i,field_tree,2026-12-25,6bb4cda,grt,,,,84036,,,,"fence for level-0 and level-1 registers; route failed"
ft-04,field_tree,2026-12-25,6bb4cda,gds,34.9,0,4.1,3,0,10447,52.6,"sign-off clocks fail: 132 ps slew, 61 ps port skew on leaves with macro clock pins"
ft-05,field_tree,2026-12-25,6bb4cda,gds,29.4,0,4.7,8,0,10449,52.6,"own buffer per macro clock pin; layout sign-off groups all pass; SLVT 3.1%"
top-01,classifier,2026-12-25,5fe804c,cts,-106.4,-30667,10.0,,,,,"stand-in partition abstract, partitions untimed; scan in 18 clk and 2 ring_clk chains; payload stages placed mid-die"
top-02,classifier,2026-12-25,5fe804c,place,-1325.3,-1899670,,,,,,"every strip flop held to its strip; logic pushed out of the regions into the channels; dropped"
top-03,classifier,2026-12-25,5fe804c,cts,-118.5,-25853,,,,,,"payload stages in 4 um edge columns; scan_en timed across the ring crossing bound"
top-04,classifier,2026-12-25,5fe804c,grt,0.3,0,10.0,2,,,,"routed partition views, die 424.062 x 294.3 um, 48 bumps; overflow at the partition scan pins on the die edge"
top-05a,classifier,2026-12-25,5fe804c,grt,,,10.7,43218,,,,"2.16 um margins above and below the partitions, rows left in them; GRT-0232"
top-05b,classifier,2026-12-25,5fe804c,place,,,,,,,,"hard blockage over the margins; DPL-0033 on taps and end caps"
top-05c,classifier,2026-12-25,5fe804c,grt,-74.3,-1309,,292,,,,"soft blockage over the margins; hold buffers placed in them"
top-05d,classifier,2026-12-25,5fe804c,grt,22.4,0,10.0,2,,,,"margin rows cut back to the strips; two edges over at the rule memory pins"
top-05e,classifier,2026-12-25,5fe804c,grt,-31.0,-590,,2,,,,"6 um seam between stacked rule memories; overflow moved with it; dropped"
top-06,classifier,2026-12-25,5fe804c,route,,,,2,96,,,"M9 straps 0.9 um from the pads, M8 straps 0.5 um apart"
top-07,classifier,2026-12-25,5fe804c,route,29.1,0,,0,47,,,"M9 straps moved clear of the pads; M8 spacing still 0.5 um"
top-08,classifier,2026-12-25,5fe804c,gds,14.9,0,8.9,2,0,4599,76.4,"layout sign-off: shift hold -67 ps (scan inputs unrepaired), clock slew 77 ps, ring_rst_n without port buffer"
top-09,classifier,2026-12-25,5fe804c,gds,26.9,0,11.3,3,0,,,"flow figures only; shift-mode input hold repaired from 20 ps ahead, leaf clusters of 16 within 20 um"
top-10,classifier,2026-12-25,5fe804c,gds,12.0,0,10.2,0,0,4600,76.4,"new partition views; layout sign-off: shift hold -52 ps at a ring chain head, clock slew 74 ps at a leaf with a rule memory clock pin"
top-ir-01,classifier,2026-12-25,5fe804c,ir,,,,,,,,"static drop at the partition pins, 30 mW a partition (estimate): 0.74% on the earlier grid, 0.48% on M6 at 4.8 um and wider M8/M9; 0.53% on top-10"
ft-06,field_tree,2026-12-25,a1f8e50,gds,41.5,0,14.5,10,0,10505,52.9,"strap pair inside each macro end of the short rows; hold margin 20 ps; IR drop VDD 0.127%, VSS 0.173%; ten layout sign-off groups pass"
top-11,classifier,2026-12-25,5fe804c,gds,51.0,0,5.5,0,0,4618,76.4,"layout sign-off: clocks pass (slew 26 ps); shift hold -20 ps on ring-to-core crossings; 2 input slews on buffers kept from repair"
top-12,classifier,2026-12-25,5fe804c,gds,29.8,0,9.4,2,0,4609,76.4,"final layout; sign-off fails shift hold -17 ps on ring-to-core crossings and 2 slews up to 0.329 ns; clocks, routing, grid, sdc pass; IR 0.53% at the partition pins"
top-13,classifier,2026-12-25,ebcec7f,gds,29.8,0,9.4,,0,4609,76.4,"slew ECO on the top-12 route: 5 nets rerouted, worst slew 0.2999 ns at SS; slack, electrical, clocks, placement, routing, grid pass; top views for three corners"
top-so1,classifier,2026-12-25,93a9b56,signoff,29.8,0,3.8,,32,4609,76.4,"whole sign-off: every check passes but drc (M9.W.5 at the 16 um bump pads) and record"
top-14,classifier,2026-12-25,9da3090,gds,36.0,0,9.4,2,0,4609,76.4,"bump pads as five 2.0 um M9 stripes joined by bars, M9 straps 2.0 um in four pairs a gap; drc (no M9.W.5), grid, ir 0.97%, routing, slack, electrical, clocks pass; partition pins 0.54%"
top-so2,classifier,2026-12-25,8811445,signoff,36.0,0,9.4,,0,4609,76.4,"whole sign-off with --record: SIGNOFF PASS; IR 0.974%, power 108.2 mW"
ft-08,field_tree,2026-12-25,f55430f,signoff,41.5,0,14.5,,0,10505,52.9,"whole sign-off under the specification's frozen outline: SIGNOFF PASS, goals pass on both die-area bounds; figures equal ft-07"
top-ir-02,classifier,2026-12-25,c3789d0,ir,,,,,,,,"IR at each partition instance at 1.25 times the peak: worst sum 8.44 mV (1.21%) on VDD at u_field_1, against 21.0 mV"
flat-02,classifier,2026-12-25,cf005de,flat,34.0,0,9.4,,,,,"flat timing one corner a session: hold +10.10 ps slow and +9.39 ps fast, equal to the top's sign-off; none of the 20 worst paths crosses a partition boundary"
top-so3,classifier,2026-12-25,f27f281,signoff,33.8,0,10.0,,0,4655,76.4,"top rebuilt after the command core's acknowledge change; whole sign-off with --record passes all but levels (the partition's run predates the change); ECO swaps one driver to SLVT"
top-ir-03,classifier,2026-12-25,f27f281,ir,,,,,,,,"IR at each partition instance at 1.25 times the peak on top-so3: worst sum 8.70 mV (1.24%) on VDD at u_field_1"
rel-1.0,field_tree,2026-12-25,e813560,release,41.5,0,14.5,,0,10505,52.9,"release 1.0 rebuilt by make signoff from a fresh clone: signoff --release SIGNOFF PASS (30 passed, rebuilt 4/4, goals 2/2, record 16/16); figures equal ft-08"
rel-1.0,classifier,2026-12-25,e813560,release,33.8,0,10.0,,0,4655,76.4,"release 1.0 rebuilt by make signoff from a fresh clone: signoff --release SIGNOFF PASS (31 passed, levels, rebuilt, goals 3/3, record 18/18); own checks and hand-off pass; figures equal top-so3, 45 minutes"
ft-09,field_tree,2026-12-25,d531d9a,signoff,52.6,0,14.7,,0,10538,53.1,"36 spare clusters (396 cells); signoff --record SIGNOFF PASS (29 passed); partition tree 9 levels against 7"
ft-eco1,field_tree,2026-12-25,d531d9a,eco,52.6,0,14.7,,,,,"rehearsal on a copy: corrected_e3 inverted by spare_c20_inv_1, 3 nets rerouted; metal-only check pass; ECO netlist equals the changed RTL and differs from the released; signoff --only timing,layout pass"
top-so4,classifier,2026-12-25,ddbee04,signoff,27.2,0,11.4,,0,4794,76.6,"67 spare clusters (737 cells), partition clock delay buffers, routed ECO takes 4 hold buffers off key-input paths; signoff --record SIGNOFF PASS (30 passed)"
top-eco1,classifier,2026-12-25,7df2a12,eco,27.2,0,11.4,,,,,"rehearsal on a copy: tables_invalid set term inverted by spare_c36_inv_1, 3 nets rerouted; metal-only check pass; ECO netlist equals the changed RTL and differs from the released; signoff --only timing,layout: timing and layout pass but power and ir, whose workload run the changed logic fails; with the copy's model changed to match, --only power,ir pass"
rel-1.1,field_tree,2026-12-25,8056632,release,52.6,0,14.7,,0,10538,53.1,"release 1.1 rebuilt by make signoff from a fresh clone: signoff --release SIGNOFF PASS (30 passed, rebuilt 4/4, goals 2/2, record 16/16); figures and DEF equal ft-09"
rel-1.1,classifier,2026-12-25,8056632,release,27.2,0,11.4,,0,4794,76.6,"release 1.1 rebuilt by make signoff from a fresh clone: signoff --release SIGNOFF PASS (31 passed, levels, rebuilt, goals 3/3, record 18/18); own checks and hand-off (44 files) pass; figures and DEF equal top-so4, 54 minutes"
drc-seeds-1.1,field_tree,2026-12-25,d531d9a,drc,,,,,0,,,"signoff --only drc with seeds 1-4 on the ft-09 layout: all pass, 45 of 225 windows each, 0 judged markers, 17,942 to 18,651 in stock-broken rules"
drc-seeds-1.1,classifier,2026-12-25,ddbee04,drc,,,,,0,,,"signoff --only drc with seeds 1-4 on the top-so4 layout: all pass, 258 of 1,290 windows each, 0 judged markers, 547,834 to 558,710 in stock-broken rules"
ft2k-01,field_tree_2k,2026-12-25,7450772,signoff,50.4,0,13.3,0,0,7477,53.0,"derivative partition on its first outline (119.88 um square die, 14,371.2 um2), kept and frozen; signoff whole SIGNOFF PASS, then --record, then 29 passed with record 16/16; 892 gcell edges over adjusted capacity at the level-3 channel, routed clean"
top2k-01,classifier_2k,2026-12-25,167fbd1,final,25.4,0,,0,0,,,"derivative top on the 4,096 top's hooks and ft2k-01: 379.782 x 254.340 um die, 10.008 um channels, 35 bumps; tree 13 levels; partitions 0 to 10 ps ahead of the top's flops; trials trace the 4,096 top's deeper tree to the partition view's longer latest-flop path"
top2k-02,classifier_2k,2026-12-25,e740aca,signoff,30.1,0,10.5,0,0,4770,,"partition delay buffers set by the mean of the partition's flops, block skew 27.5 ps at SS; signoff --record SIGNOFF PASS (30 passed), then whole run 31 passed with record 18/18; flat +32.4 / +10.6 ps; drop at each instance at most 8.62 mV"
rel-1.2,field_tree,2026-12-25,81c3886,release,52.6,0,14.7,,0,10538,53.1,"release 1.2 by make signoff from a fresh clone: signoff --release SIGNOFF PASS (30 passed, record 16/16); DEF equal ft-09"
rel-1.2,classifier,2026-12-25,81c3886,release,27.2,0,11.4,,0,4794,76.6,"release 1.2: signoff --release SIGNOFF PASS (31 passed, record 18/18); own checks and hand-off pass; DEF equal top-so4"
rel-1.2,field_tree_2k,2026-12-25,81c3886,release,50.4,0,13.3,,0,7477,53.0,"release 1.2: signoff --release SIGNOFF PASS (29 passed, record 16/16); DEF equal ft2k-01"
rel-1.2,classifier_2k,2026-12-25,81c3886,release,30.1,0,10.5,,0,4770,,"release 1.2: signoff --release SIGNOFF PASS (31 passed, record 18/18); own checks and hand-off (44 files a build) pass; DEF equal top2k-02; 66 minutes for both builds"
rec-00,classifier,2026-12-26,679a307,measure,27.2,0,11.4,,,,,"release 1.2's layouts measured by the recovery scripts: power by part, hold buffers by endpoint class, tree levels and insertion delays at both levels of both builds"
rec-01,classifier,2026-12-26,0b418fe,trial,,,,,,,,"top placed anew with spares after the tree, a recovered partition view and the mean hook: 14 levels and 6,624 hold buffers at global route with release 1.2's trunk, 12 and 6,372 with BUFx16f at 150 um; registers alone 12 and 10"
ft-10,field_tree,2026-12-26,8a0d42c,signoff,78.6,0,17.4,,0,10587,53.3,"spares after the tree, clock port buffer, BUFx16f trunk, BUFx12f memory clock buffers; 7 levels, view path under release 1.0's at every entry; signoff --record SIGNOFF PASS (29 passed)"
top-so5,classifier,2026-12-26,733c5fa,signoff,59.9,0,16.9,,0,4621,76.4,"BUFx16f trunk at 150 um, 12 levels, no partition delay buffer, SLVT partition clock drivers and hold to 15 ps in the routed ECO; 6,307 hold buffers, block skew 26.5/29.9 ps, 107.48 mW; signoff --record SIGNOFF PASS (30 passed)"
ft2k-02,field_tree_2k,2026-12-26,368fc30,signoff,76.2,0,17.8,30,0,7519,53.3,"new macro placement (pair 8.64 um lower, 12 um channel), BUFx4f memory clock buffers; overflow 1,104 to 30 tracks; signoff --record SIGNOFF PASS (29 passed)"
top2k-03,classifier_2k,2026-12-26,5388fe1,signoff,58.5,0,15.9,,0,4733,,"11 levels, no partition delay buffer, drivers kept; block skew 24.3/23.2 ps; 6,529 hold buffers and 84.90 mW, both open; signoff --record SIGNOFF PASS (30 passed)"
ft2k-eco1,field_tree_2k,2026-12-26,9ec60ef,eco,,,,,,,,"rehearsal on a copy of the first ft2k-02 layout: one spare NAND2, 4 nets rerouted; metal-only check pass; equivalence both ways as expected"
top-eco2,classifier,2026-12-26,6ccaf5a,eco,54.8,0,17.3,,,,,"rehearsal on a copy of top-so5: one spare flop on an ungated leaf, 5 nets rerouted; metal-only check pass; flow timing only"
rel-1.3,field_tree,2026-12-26,95fc92b,release,78.6,0,17.4,,0,10587,53.3,"release 1.3 by make signoff from a fresh clone: signoff --release SIGNOFF PASS (30 passed, record 16/16); DEF equal ft-10"
rel-1.3,classifier,2026-12-26,95fc92b,release,59.9,0,16.9,,0,4621,76.4,"release 1.3: signoff --release SIGNOFF PASS (31 passed, record 18/18); own checks and hand-off pass; DEF equal top-so5"
rel-1.3,field_tree_2k,2026-12-26,95fc92b,release,76.2,0,17.8,30,0,7519,53.3,"release 1.3: signoff --release SIGNOFF PASS (30 passed, record 16/16); DEF equal ft2k-02"
rel-1.3,classifier_2k,2026-12-26,95fc92b,release,58.5,0,15.9,,0,4733,,"release 1.3: signoff --release SIGNOFF PASS (31 passed, record 18/18); own checks and hand-off (44 files a build) pass; DEF equal top2k-03; 72 minutes for both builds"
win-00,field_tree,2026-12-26,95fc92b,power,,,,,,,,"release 1.3's layout in the peak window (3,772 ns): 22.94 mW against the whole-run mean 17.41, IR 0.165%; window check pass"
win-00,classifier,2026-12-26,95fc92b,power,,,,,,,,"block 134.94 mW at the peak against 107.48, IR 1.067%; the top's own run counts the PARTIAL partitions at nothing (43.19 mW), block from a copy stating the partition's window power"
win-00,field_tree_2k,2026-12-26,95fc92b,power,,,,,,,,"16.50 mW at the peak against 11.72, IR 0.173%; window check fails on key_in_valid for a window in the table load"
win-00,classifier_2k,2026-12-26,95fc92b,power,,,,,,,,"block 109.21 mW at the peak against 84.90, IR 0.974%"
win-01,field_tree,2026-12-26,e813560,power,,,,,,,,"release 1.0 in the peak window with its own testbench and the two markers: 22.77 mW (whole-run mean 17.37), IR 0.213%"
win-01,classifier,2026-12-26,e813560,power,,,,,,,,"release 1.0 block 135.10 mW at the peak (108.07), IR 1.043%; releases 1.2 and 1.3 136.77 and 134.94 mW"
win-01,field_tree,2026-12-26,81c3886,power,,,,,,,,"release 1.2: 22.84 mW at the peak (17.41), IR 0.169%"
win-01,classifier,2026-12-26,81c3886,power,,,,,,,,"release 1.2 block 136.77 mW at the peak (109.60), IR 1.061%"
win-01,field_tree_2k,2026-12-26,81c3886,power,,,,,,,,"release 1.2: 16.52 mW at the peak (11.68), IR 0.155%"
win-01,classifier_2k,2026-12-26,81c3886,power,,,,,,,,"release 1.2 block 109.27 mW at the peak (84.68), IR 0.925%; release 1.3 109.21, whole-run order reversed"
ft-11,field_tree,2026-12-26,f302c5f,signoff,78.6,0,17.4,,0,3328,53.3,"ft-10's layout signed off whole in the peak window with --record: SIGNOFF PASS (29 passed), 22.94 mW (u_field_1 22.92), IR 0.165%"
top-so6,classifier,2026-12-26,f302c5f,signoff,60.6,0,16.9,,0,4621,76.4,"lone clock leaf onto the nearest driver of its branch's leaves, four late sibling leaves SLVT; SIGNOFF PASS (30 passed) in the peak window, 134.93 mW, IR 1.067%; block flops 26.5/26.3 ps; flat setup +62.0 ps (guard +64.1, open)"
top-eco3,classifier,2026-12-26,f302c5f,eco,59.9,0,16.9,,,,,"rehearsal on a copy of top-so6: top-eco2's spare flop; metal-only check pass; block 26.5/26.3 ps on its own sign-off extraction"
ft2k-03,field_tree_2k,2026-12-26,f302c5f,signoff,76.2,0,17.8,,0,3096,53.3,"ft2k-02's layout signed off whole in the peak window with --record: SIGNOFF PASS (29 passed), 16.50 mW (u_field_1 16.45), IR 0.173%"
top2k-04a,classifier_2k,2026-12-26,728cab2,signoff,65.7,0,13.4,,,,,"key and payload inputs repaired from the core clock's mean after the tree, ECO hold 12 ps: 5,334 hold buffers; a payload scan hop at +13.4 ps, under top2k-03's +15.9; window power not measured (run out of memory); not kept"
top2k-04b,classifier_2k,2026-12-26,3a3a441,signoff,60.7,0,16.9,,,,,"as top2k-04a with ECO hold 16 ps: 5,965 hold buffers, block 108.70 mW in the peak window; block skew 22.1/20.3 ps; flat setup +64.2 ps, under top2k-03's +64.6; not kept"
top2k-04,classifier_2k,2026-12-26,f302c5f,signoff,63.9,0,16.0,,0,4545,,"as top2k-04b with HB4xp67 for hold before routing: 4,328 hold buffers (6,529), block 107.79 mW in the peak window (release 1.2 109.27); SIGNOFF PASS (30 passed); 11 levels, block 22.9/20.7 ps, flat +68.6/+16.1 ps, drop at each partition 8.95 mV"
rel-1.4,field_tree,2026-12-26,f302c5f,release,78.6,0,17.4,,0,3328,53.3,"release 1.4: signoff --release SIGNOFF PASS (30 passed, record 18/18); DEF equal ft-11"
rel-1.4,classifier,2026-12-26,f302c5f,release,60.6,0,16.9,,0,4621,76.4,"release 1.4: signoff --release SIGNOFF PASS (31 passed, record 20/20); own checks and hand-off (44 files) pass; DEF equal top-so6; 4,096 build in 58 minutes"
rel-1.4,field_tree_2k,2026-12-26,f302c5f,release,76.2,0,17.8,,0,3096,53.3,"release 1.4: signoff --release SIGNOFF PASS (30 passed, record 18/18); DEF equal ft2k-03"
rel-1.4,classifier_2k,2026-12-26,f302c5f,release,63.9,0,16.0,,0,4545,,"release 1.4: signoff --release SIGNOFF PASS (31 passed, record 20/20); DEF equal top2k-04; derivative in a second make signoff in the same clone"
tr-00,field_tree_1g2,2026-12-26,7855892,cts,62.5,0,20.1,,,3317,53.6,"speed grade trial: the 4,096 partition's settings at 0.833 ns; func SS after the tree, estimated parasitics; SLVT 10.5%"
tr-00,classifier_1g2,2026-12-26,7855892,cts,-85.7,-3847,5.9,,,4040,76.2,"speed grade trial on tr-00's partition views: the repair stopped 86 ps short (scan outputs, write word, configuration inputs, key input); flat -78.8 ps; 2,781 hold buffers, SLVT 11.6%"
tr-01,field_tree_1g2,2026-12-26,7855892,cts,56.4,0,,,,3333,53.7,"working tree: scan outputs held 60 ps inside the top's share; routed 54.1%, over the floorplan check's 54.0%"
tr-01,classifier_1g2,2026-12-26,7855892,cts,-3.2,-4,,,,4097,76.3,"working tree: two repair passes after the tree; chain 83 crosses the die to its port in the east strip; SLVT 15.5%"
tr-02,classifier_1g2,2026-12-26,7855892,cts,-41.8,-64,,,,4170,76.3,"working tree: five westmost top chains' ports in the west strip; scan ports +4.4 ps, write word -41.8 ps"
tr-03,classifier_1g2,2026-12-26,7855892,cts,4.4,0,,,,,76.3,"working tree: SLVT swaps on paths under 10 ps (68 cells); flat -30.4 ps on the rule memory address"
tr-04,field_tree_1g2,2026-12-26,4062cbb,cts,37.3,0,22.0,,,3333,53.7,"setup repair to 25 ps: routed 53.8%; fastest period at placement 0.796 ns (level-1 word correction); SLVT 6.6% placed, 9.2% routed"
tr-04,classifier_1g2,2026-12-26,4062cbb,cts,10.3,0,13.1,,,4262,76.4,"trial result: fastest period at placement 0.823 ns (configuration into the partitions); flat -8.1 ps (rule memory address); 2,699 hold buffers; SLVT 26.7%"
tr-04a,field_tree_1g2,2026-12-26,4062cbb,cts,33.4,0,22.0,,,,53.7,"as tr-04 with a pass of threshold swaps alone first: flow figure +33.4 ps, routed 53.9%; dropped"
tr-04b,classifier_1g2,2026-12-26,4062cbb,cts,-1.7,-2,13.1,,,,76.3,"as tr-04 with SKIP_LAST_GASP=1: SLVT 15.7% against 26.7%, 12 ps less setup"
tr-05,field_tree_1g2,2026-12-26,4062cbb,cts,36.3,0,,,,,53.7,"as tr-04 with label outputs held 30 ps inside the top's share: routed 54.7%, flat -7.8 ps; dropped"
tr-06,field_tree_1g2,2026-12-26,a9893b1,slack,29.1,0,17.4,,,,53.8,"tr-04's routed partition, sign-off's slack check alone at 0.833 ns: every mode and corner met; flops 18.2/19.2 ps; SLVT 9.2%"
tr-06,classifier_1g2,2026-12-26,a9893b1,slack,5.0,0,15.5,,,,76.6,"top routed on tr-06's partition views, sign-off's slack check alone: met; flat +11.3/+7.6 ps on sign-off's extraction; block flops 37.7/35.3 ps over 27; 5,383 hold buffers; SLVT 17.6%"
ft1g2-01,field_tree_1g2,2026-12-26,848b4f9,signoff,29.1,0,17.4,,0,3428,53.8,"tr-04's settings to the final database, signed off whole in the peak window at 0.833 ns with --record: SIGNOFF PASS (28 passed), 26.28 mW (u_field_1 26.28), IR 0.245%; floorplan check all passed; SLVT 9.2%; DRC seeds 1 to 4 pass"
top1g2-00,classifier_1g2,2026-12-26,7fcb37d,slack,4.4,0,15.5,,,,,"routed ECO balances the partitions' clocks (western two on LVT leaves, eastern two through an SLVT delay buffer; BUFx2 at u_field_3): block flops 24.0/24.7 ps (tr-06 37.7/35.3); top setup +4.4 ps on u_field_3's label into u_rule_ram2's address; flat +5.35/+12.67 ps"
top1g2-01,classifier_1g2,2026-12-26,398e16b,signoff,4.9,0,15.5,,0,4633,76.4,"as top1g2-00 with BUFx3 at u_field_3: SIGNOFF PASS (30 passed) in the peak window at 0.833 ns, block 153.99 mW, IR 1.126%; block flops 23.5/25.9 ps; 5,381 hold buffers; flat +5.4/+12.7 ps; worst instance drop 9.44 mV; SLVT 17.6%"
rel-1.5,field_tree,2026-12-26,d5eb46e,release,78.6,0,17.4,,0,3328,53.3,"release 1.5: signoff --release SIGNOFF PASS (30 passed, record 18/18); DEF equal ft-11"
rel-1.5,classifier,2026-12-26,d5eb46e,release,60.6,0,16.9,,0,4621,76.4,"release 1.5: signoff --release SIGNOFF PASS (31 passed, record 20/20) after the first run's sign-off was ended by lack of memory; own checks and hand-off (44 files) pass; DEF equal top-so6"
rel-1.5,field_tree_2k,2026-12-26,d5eb46e,release,76.2,0,17.8,,0,3096,53.3,"release 1.5: signoff --release SIGNOFF PASS (30 passed, record 18/18); DEF equal ft2k-03"
rel-1.5,classifier_2k,2026-12-26,d5eb46e,release,63.9,0,16.0,,0,4545,,"release 1.5: signoff --release SIGNOFF PASS (31 passed, record 20/20); own checks and hand-off (44 files) pass; DEF equal top2k-04"
rel-1.5,field_tree_1g2,2026-12-26,d5eb46e,release,29.1,0,17.4,,0,3428,53.8,"release 1.5: signoff --release SIGNOFF PASS (30 passed, rebuilt 4/4, record 18/18); DEF equal ft1g2-01"
rel-1.5,classifier_1g2,2026-12-26,d5eb46e,release,4.9,0,15.5,,0,4633,76.4,"release 1.5: signoff --release SIGNOFF PASS (31 passed, record 20/20) after the first run's sign-off was ended by lack of memory; own checks and hand-off (53 files) pass; DEF equal top1g2-01"
hr-01,classifier,2026-12-26,953b630,signoff,59.7,0,17.0,,0,4424,76.3,"working tree with dd62f92's input settings alone (repair from the mean arrival with HB4xp67): 1,645 and 1,104 hold buffers before routing and 1,053 in the routed ECO; setup on key_in_valid into the key buffer rows; whole run failed levels on a stale partition report and was not kept"
hr-02,classifier,2026-12-26,953b630,slack,58.8,0,17.0,,,,,"working tree: the ECO's setup step reads endpoints within 70 ps, buffers only; row 0 of the key buffer, behind an HB1xp67, becomes the worst"
hr-03,classifier,2026-12-26,953b630,slack,69.0,0,17.0,,,,,"working tree: the step may take out delay cells where the output keeps 20 ps; flat +60.2 / +14.4 ps (hold on u_key.buffer[0][99]), not kept"
hr-04,classifier,2026-12-26,953b630,eco,,,,,,,,"working tree: 25 ps kept and SLVT twins for every cell on paths under 75 ps; the flow's hold fell to +7.4 ps with registers and clock gates swapped, not signed off"
hr-05,classifier,2026-12-26,dd62f92,slack,78.4,0,17.0,,,,,"as hr-04 with registers, clock gates and clock buffers left alone (177 cells); flat +75.8 / +17.0 ps; kept as top-so7"
top-so7,classifier,2026-12-26,dd62f92,signoff,78.4,0,17.0,,0,4423,76.3,"hr-05 signed off whole with --record in the peak window: SIGNOFF PASS (30 passed), block 133.89 mW, 3,798 hold buffers, IR 0.966%, worst instance drop 8.99 mV; block flops 27.0 / 27.2 ps, over 27 at FF"
hr-06,classifier,2026-12-26,62531a1,eco,,,,,,,,"working tree: the moved clock leaf takes its SLVT twin where the flow reads its flops after the clock's latest; the flow read them under it and nothing was swapped"
hr-07,classifier,2026-12-26,62531a1,clocks,75.8,0,17.0,,,,,"the moved leaf (clkbuf_leaf_91_clk) takes its SLVT twin: block flops 27.0 / 25.6 ps on sign-off's extraction; flat +75.8 / +17.0 ps; the released layout"
rel-1.6,field_tree,2026-12-26,4b303e5,release,78.6,0,17.4,,0,3328,53.3,"release 1.6, one make signoff alone from 20:08:50 to 22:19:30: signoff --release SIGNOFF PASS (30 passed, record 18/18), peak 16.11 GB; DEF equal ft-11"
rel-1.6,classifier,2026-12-26,4b303e5,release,78.4,0,17.0,,0,4423,76.3,"release 1.6: signoff --release SIGNOFF PASS (31 passed, record 20/20), peak 23.61 GB; DEF equal hr-07; block 133.89 mW; flat +75.8 / +17.0 ps, TT +209.0 / +30.1 ps; own checks and hand-off (44 files) pass"
rel-1.6,field_tree_2k,2026-12-26,4b303e5,release,76.2,0,17.8,,0,3096,53.3,"release 1.6: signoff --release SIGNOFF PASS (30 passed, record 18/18), peak 15.50 GB; DEF equal ft2k-03"
rel-1.6,classifier_2k,2026-12-26,4b303e5,release,63.9,0,16.0,,0,4545,,"release 1.6: signoff --release SIGNOFF PASS (31 passed, record 20/20), peak 20.20 GB; DEF equal top2k-04; flat TT +200.1 / +27.1 ps; own checks and hand-off (44 files) pass"
rel-1.6,field_tree_1g2,2026-12-26,4b303e5,release,29.1,0,17.4,,0,3428,53.8,"release 1.6: signoff --release SIGNOFF PASS (30 passed, rebuilt 4/4, record 18/18), peak 17.01 GB; DEF equal ft1g2-01"
rel-1.6,classifier_1g2,2026-12-26,4b303e5,release,4.9,0,15.5,,0,4633,76.4,"release 1.6: signoff --release SIGNOFF PASS (31 passed, record 20/20), peak 22.35 GB; DEF equal top1g2-01; flat TT +125.6 / +24.7 ps; own checks and hand-off (53 files) pass"
sc-01,field_tree,2026-12-27,5579963,release,78.6,0,17.4,,0,3328,53.3,"first make signoff with scan_en timed in shift mode, from a fresh clone: SIGNOFF FAIL on record alone (timed_endpoints 33772 against 29302, exceptions 4 against 5); stopped at 08:41 in the derivative partition's sign-off, not a release run"
sc-01,classifier,2026-12-27,5579963,release,78.4,0,17.0,,0,4423,76.3,"SIGNOFF FAIL on record (timed and excepted endpoints, exceptions) and levels (the partition's FAIL); every other check and every own check of the 4,096 build passed"
rec-1.7,all six levels,2026-12-27,050834d,record,,,,,,,,"signoff run --only constrained,exceptions --record at each level on layouts equal to release 1.6's: partitions +4,470 timed endpoints (+4,302 derivative), tops +4,540, one exception less each; tops' excepted endpoints 4,706 to 9,246"
rel-1.7,field_tree,2026-12-27,050834d,release,78.6,0,17.4,,0,3328,53.3,"release 1.7, one make signoff alone from 08:41:27 to 11:42:45: signoff --release SIGNOFF PASS (30 passed, record 18/18), peak 16.80 GB; DEF equal rel-1.6; scan_en in shift +3,279.8 ps SS / +33.5 ps FF"
rel-1.7,classifier,2026-12-27,050834d,release,78.4,0,17.0,,0,4423,76.3,"release 1.7: signoff --release SIGNOFF PASS (31 passed, record 20/20), peak 22.98 GB; DEF equal rel-1.6; scan_en top +6,184.6 / +40.7 ps, flat +5,792.0 / +33.5 ps; own checks and hand-off (44 files) pass"
rel-1.7,field_tree_2k,2026-12-27,050834d,release,76.2,0,17.8,,0,3096,53.3,"release 1.7: signoff --release SIGNOFF PASS (30 passed, record 18/18), peak 17.53 GB; DEF equal rel-1.6; scan_en +3,317.8 / +39.3 ps"
rel-1.7,classifier_2k,2026-12-27,050834d,release,63.9,0,16.0,,0,4545,,"release 1.7: signoff --release SIGNOFF PASS (31 passed, record 20/20), peak 21.01 GB; DEF equal rel-1.6; scan_en top +6,180.1 / +60.2 ps, flat +5,799.7 / +53.0 ps; own checks and hand-off (44 files) pass"
rel-1.7,field_tree_1g2,2026-12-27,050834d,release,29.1,0,17.4,,0,3428,53.8,"release 1.7: signoff --release SIGNOFF PASS (30 passed, record 18/18), peak 18.87 GB; DEF equal rel-1.6; scan_en +3,335.8 / +24.3 ps"
rel-1.7,classifier_1g2,2026-12-27,050834d,release,4.9,0,15.5,,0,4633,76.4,"release 1.7: signoff --release SIGNOFF PASS (31 passed, record 20/20), peak 20.76 GB; DEF equal rel-1.6; scan_en top +6,185.8 / +38.0 ps, flat +5,718.8 / +32.2 ps; own checks and hand-off (53 files) pass"
