run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
d2d_top_place_1,d2d_top,place,-89.2,-1589.1,-16.8,,,40827,cf9f8e0,stand-in abstract of 84 x 91.8 um with AHB inputs into the hub queue mask
d2d_top_place_2,d2d_top,floorplan,,,,,,41647,be06d47,MPL-0005: mirrored partitions cannot have M3 and M5 pins on track
d2d_top_place_3,d2d_top,place,19.2,0.0,-9.7,,,41647,be06d47,early partition abstract with ideal clocks (flow mode -13.9 on scan_en)
d2d_top_place_4,d2d_top,place,48.4,0.0,-8.5,,,37358,be06d47,die follows the 74.304 um partition abstract with ideal clocks
d2d_link_place_1,d2d_link,place,24.0,0.0,14.9,,,7864,f00d8ec,first cut 84.672 x 92.88 um; 44.3% utilization at the floorplan; link RTL and flow uncommitted
d2d_link_place_2,d2d_link,place,-71.9,-443.7,14.6,,,6901,f00d8ec,outline 74.304 x 92.88 um with the macro placer's soft blockages removed; kept them (50.5 ps with)
d2d_link_place_3,d2d_link,place,-151.1,-2915.1,16.5,,,6901,f00d8ec,link port on M5 alone; replay SRAM between packer and transmit register; CRC path
d2d_link_place_4,d2d_link,place,30.6,0.0,19.3,2721,,6901,f00d8ec,replay SRAM in the north-west corner; overflow from a global-route probe on the placed design
d2d_link_place_5,d2d_link,place,61.4,0.0,19.4,499,,6901,f00d8ec,channel 5 um and east strip 4.5 um; overflow from a global-route probe on the placed design
d2d_link_place_6,d2d_link,place,38.7,0.0,15.1,401,,6901,f00d8ec,equivalence with the synthesis hints; link RTL of 11981 cells
d2d_link_place_7,d2d_link,place,38.7,0.0,15.1,401,,6901,f00d8ec,grid probe on run 6: 1.8% drop on VDD and 2.1% on VSS against the 0.4% share; M5 every 2.7 um gives 1.1%
d2d_top_place_5,d2d_top,place,8.6,0.0,-20.6,,,31470,552e396,hub RTL of 14014 cells (FILTER_ENTRIES 128) on the partition's placement abstract with ideal clocks
d2d_top_route_1,d2d_top,route,15.4,0.0,10.2,9,2168,31623,552e396,abstract; rails and rows ran up to the macros and tie nets of the outer ftout inputs lay on the die edge
d2d_top_route_2,d2d_top,route,5.5,0.0,-10.0,2,89,,552e396,partition views; end margins and side halos; top M5 straps still ran up to the link pins
d2d_top_route_3,d2d_top,eco,0.3,0.0,1.1,3,0,,552e396,halos above and below the partitions; 4135 buffers against crosstalk found on the buses afterwards
d2d_top_route_4,d2d_top,eco,-0.9,,0.3,,0,,552e396,crosstalk buffering off; map SRAM address trades setup for hold
d2d_top_route_5,d2d_top,eco,0.8,0.0,2.9,,0,,552e396,map SRAM clocked one tree level earlier
d2d_top_route_6,d2d_top,eco,0.3,0.0,-9.5,,0,,552e396,partition views of 16:48; hold at the map SRAM address left
d2d_top_route_7,d2d_top,eco,4.8,0.0,-2.8,,0,,552e396,M7 straps every 5.4 um for the drop
d2d_top_route_8,d2d_top,eco,-214.6,,11.6,,0,,552e396,partition views of 17:05; six strip rows sent link port wires over the partitions on M7
d2d_top_route_9,d2d_top,gds,9.1,0.0,7.9,3,0,32052,552e396,seven strip rows; ECO repaired 15 slew misses; sign-off setup +8.8 and hold +7.3 ps; bus plan check passes
d2d_link_route_1,d2d_link,cts,9.9,0.0,8.7,,,6901,d0a10fb,SRAM clock pins on the nearest leaf; 111 fF on one leaf and hold repair stopped at 3410 buffers
d2d_link_route_2,d2d_link,grt,18.9,0.0,,1435,,6901,d0a10fb,SRAM clock buffers two levels up; platform reserve of 0.25 left 588 tracks and 1435 after the repairs
d2d_link_route_3,d2d_link,signoff,40.5,0.0,9.5,36,0,6901,bf0d19f,first whole sign-off: FAIL gatesim rtl ir record; drop 2.17% at the queue SRAMs
d2d_link_route_4,d2d_link,signoff,43.8,0.0,9.3,9,0,6901,b709b6c,SRAM straps 0.72 and 2.16 um and M6 centred; only slack electrical clocks power ir routing; drop 0.37% SRAMs and 0.68% cells
d2d_top_route_10,d2d_top,signoff,6.2,0.0,8.3,3,0,,552e396,final top: SRAM M5 straps every 0.72 um (drop 2.25% on VDD); ECO moved the map SRAM clock and repaired 6 slews; partition views of 18:12
d2d_top_route_11,d2d_top,signoff,3.1,0.0,1.5,3,0,,552e396,one more M6 pair over the SRAMs raised the drop to 2.48% and 2.50%; taken back
d2d_link_route_5,d2d_link,signoff,33.7,0.0,5.6,12,0,6901,e83944d,second whole sign-off: FAIL gatesim ir; 0.86% drop at two SRAM clock buffers side by side in the channel
d2d_link_route_6,d2d_link,signoff,54.3,0.0,11.2,11,0,6901,e83944d,SRAM clock buffers on core straps; drop 0.38%; only failure a stale pending row for gatesim (removed)
d2d_top_route_12,d2d_top,gds,3.2,0.0,-7.7,100,0,,uncommitted,M7 straps every 1.8 um and M8/M9 2.0 um every 6.0 um with two VDD and three VSS straps under the bumps: drop 2.10% VDD and 1.71% VSS; one delay buffer on each partition clock (14 to 22 ps late at placement)
d2d_top_route_13,d2d_top,gds,3.9,0.0,11.0,5,0,,747d123,M9 offset for three straps of each supply under every bump: drop 1.79% VDD and 1.74% VSS; partition clocks sized to -7 to +12 ps of the hub's mean; hub flops close all eight scan chains
d2d_top_route_14,d2d_top,gds,3.8,0.0,6.7,5,0,,uncommitted,transmit wires left to the ECO after the tree; ECO takes hold cells off them; flat transmit outputs 445 to 467 ps against the partition's 430 ps budget
d2d_top_route_15,d2d_top,eco,3.9,0.0,9.9,5,0,,uncommitted,run 14 with the transmit port buffers sized to BUFx4 in the ECO: flat transmit outputs 446 to 469 ps; taken back
d2d_link_route_7,d2d_link,gds,25.5,0.0,11.7,9,0,6901,uncommitted,transmit port buffers pulled onto their pins before the tree; with the top on these views (its run 16) the flat transmit outputs read 462 to 501 ps; taken back
d2d_top_route_16,d2d_top,gds,7.4,0.0,7.2,111,0,,uncommitted,top on d2d_link_route_7's views; taken back with it
d2d_link_route_8,d2d_link,signoff,36.7,0.0,10.5,9,0,6901,14a8f9b,first clean make signoff: SIGNOFF PASS; transmit budget 430 ps and receive 520 ps
d2d_top_route_17,d2d_top,signoff,6.5,0.0,11.6,94,0,37715,14a8f9b,"first clean make signoff: FAIL on record only (cell area recorded from an older layout); own checks: floorplan DEF missing for the utilization check, bus plan station walk too short, flat transmit 434.3 ps, one view arc"
d2d_link_route_9,d2d_link,signoff,36.7,0.0,10.5,9,0,6901,a0cb607,release 1.0: SIGNOFF PASS
d2d_top_route_18,d2d_top,signoff,6.5,0.0,11.6,94,0,37715,a0cb607,release 1.0: SIGNOFF PASS; flat timing fails on the outer copies' transmit outputs (434.3 and 431.0 ps against 430) and the views check on one top arc (7.0 ps)
d2d_top_route_19,d2d_top,gds,6.8,0.0,6.6,,0,37715,uncommitted,full adder barred; every port wired to a partition pin left unbuffered: sign-off electrical fails 567 receive and scan inputs; ECO pads the transmit ports with hold cells; flat transmit 489 to 507 ps
d2d_top_route_20,d2d_top,gds,12.2,0.0,-0.9,,0,37715,uncommitted,transmit outputs alone unbuffered: sign-off electrical fails 423 of them; ECO puts hold cells on the other 609 (+20.6 ps of hold without them); map SRAM hold -0.9 ps at FF
d2d_top_route_21,d2d_top,gds,14.1,0.0,10.4,77,0,37715,uncommitted,transmit port buffers BUFx4f LVT kept dont_touch through the ECO: electrical and slack pass; flat transmit 404.2 ps; views within 1.5 ps on every port
d2d_top_route_22,d2d_top,gds,,,,,,37715,uncommitted,as route_21 without the full adder's bar: ECO sees the map SRAM at +12.6 ps setup and +9.9 ps hold against +12.2 and +9.5 with it; no sign-off run
d2d_link_route_10,d2d_link,signoff,36.7,0.0,10.5,9,0,6901,5fcc94b,first clean run of release 1.1: SIGNOFF PASS
d2d_top_route_23,d2d_top,signoff,14.1,0.0,10.4,77,0,37715,5fcc94b,first clean run of release 1.1: FAIL on record only (synthesis cells and cell area moved by the full adder's bar); every own check passes
d2d_link_route_11,d2d_link,signoff,36.7,0.0,10.5,9,0,6901,731719a,release 1.1: SIGNOFF PASS
d2d_top_route_24,d2d_top,signoff,14.1,0.0,10.4,77,0,37715,731719a,release 1.1: SIGNOFF PASS; flat timing (transmit 404.2 ps against 430) and every own check pass
d2d_top_route_25,d2d_top,gds,23.4,0.0,11.5,90,0,37715,uncommitted,AHB-Lite slave registers every map SRAM pin: map SRAM +344.8 ps setup at SS and +39.0 ps hold at FF with no delay cell (167 before); worst setup now a fabric input
d2d_top_route_26,d2d_top,gds,20.0,0.0,11.1,,0,37715,uncommitted,as route_25 with the map registers pulled beside the SRAM's west pins after global placement: worst setup ahb_haddr[3] to map_index_q[1] +20.0 ps and 23 delay cells on 8 map pins; taken back
d2d_link_route_12,d2d_link,signoff,36.7,0.0,10.5,9,0,6901,6ebcc9e,release 1.2: SIGNOFF PASS; files identical to release 1.1
d2d_top_route_27,d2d_top,signoff,23.4,0.0,11.5,90,0,37715,6ebcc9e,release 1.2: SIGNOFF PASS; every own check passes; flat setup +27.6 ps and hold +10.5 ps
grade12_trial_link,d2d_link,signoff,30.0,0.0,10.2,12,,6901,7d15acc,1.2 GHz trial at 833 ps on release 1.2's RTL: timing met; starting utilization 57.4% (medium effort mapped CRC trees to XOR2 gates)
grade12_trial_top,d2d_top,signoff,8.8,0.0,11.3,100,,37715,7d15acc,1.2 GHz trial at 833 ps: timing met; flat +18.7 ps setup and +6.9 ps hold
grade12_link_1,d2d_link,signoff,38.2,0.0,8.0,13,,6901,e95d4eb,833 ps with high-effort synthesis and SLVT: utilization 56.2% and SLVT 12.3%; drop VSS 0.413% against 0.4% (power 58.7 mW)
grade12_top_1,d2d_top,signoff,18.7,0.0,1.7,104,,37715,e95d4eb,833 ps with the ECO padding only ends under 2 ps: hold +1.7 ps at sign-off and -0.3 ps in flat shift mode; 48 global-route hold buffers on receive wires and flat rx 491.5 ps against 490
grade12_link_2,d2d_link,signoff,24.9,0.0,8.7,15,,6901,762a907,receive inputs with a -20 ps minimum input delay: view hold at the receive pins 85 ps at most (104 before)
grade12_top_2,d2d_top,signoff,15.9,0.0,10.8,103,,37715,762a907,ECO margin 8 ps and no receive padding: flat passes with setup +21.1 ps and hold +7.4 ps; rx 449 ps outside at most; every own check passes but the partition's drop; 909 ps timing run passes (+91.9 ps and +10.8 ps)
grade12_drop_1,d2d_link,signoff,24.7,0.0,8.7,16,,6901,586bda8,scratch grid run: core M6 straps 0.416 um wide; drop VSS 0.429% at a queue SRAM
grade12_drop_2,d2d_link,signoff,23.7,0.0,10.0,33,,6901,586bda8,scratch grid run: queue SRAM pairs every 0.54 um from 0.3 um; drop VSS 0.420% at an SRAM clock buffer
grade12_drop_3,d2d_link,signoff,27.4,0.0,10.1,15,,6901,586bda8,scratch grid run: queue SRAM pairs every 0.72 um straddling the centre line; SRAMs 0.394%; drop VSS 0.427% at a clock buffer in the channel
grade12_drop_4,d2d_link,signoff,25.8,0.0,7.5,31,,6901,586bda8,scratch grid run: 0.216 um queue SRAM straps with bar vias every 0.72 um straddling; drop 0.381%
grade12_drop_5,d2d_link,signoff,40.1,0.0,10.6,18,,6901,586bda8,scratch grid run: 0.216 um straps with bar vias every 1.08 um straddling; drop 0.389%
grade12_drop_6,d2d_link,signoff,37.3,0.0,9.4,14,,6901,586bda8,scratch grid run: 0.216 um straps with bar vias every 1.44 um straddling; SRAMs 0.284%; drop 0.389% (committed as 2086e93)
grade12_drop_7,d2d_link,signoff,34.0,0.0,9.4,12,,6901,586bda8,scratch grid run: the same with two more core M5 pairs beside the queue columns; drop VDD 0.421% at the root clock buffer
grade12_cand_1,d2d_top,signoff,,,,,666,37715,2086e93,candidate make signoff on the bar-via grid: partition passes all but the record; the top fails DRC M4.W.3 (666 markers at the queue SRAMs' V4 pads)
grade12_drop_8,d2d_link,signoff,24.2,0.0,10.4,12,,6901,2086e93,scratch grid run: 0.216 um straps with two-cut VIA45 arrays every 1.44 um; drop VDD 0.469% at a queue SRAM
grade12_drop_9,d2d_link,signoff,25.4,0.0,10.8,31,,6901,2086e93,scratch grid run: 0.12 um pairs every 0.54 um straddling; SRAMs 0.342%; drop VDD 0.412% at the root clock buffer
grade12_drop_10,d2d_link,signoff,15.4,0.0,2.3,102,,6901,2086e93,scratch grid run: 0.12 um pairs every 0.48 um straddling; SRAMs 0.322%; drop VSS 0.396% at an SRAM clock buffer (committed as 0e8e405)
grade12_drop_11,d2d_link,signoff,36.1,0.0,9.9,21,,6901,0e8e405,scratch grid run: the same pairs in a 2.2 um band only; drop 0.422% at a queue SRAM
grade12_link_3,d2d_link,signoff,15.4,0.0,2.3,102,0,6901,0e8e405,candidate sign-off with --record: SIGNOFF PASS; drop VDD 0.328% VSS 0.396%
grade12_top_3,d2d_top,signoff,12.2,0.0,9.4,7,0,37715,0e8e405,candidate sign-off with --record: SIGNOFF PASS; its top netlist was synthesized on an earlier partition view (stale make rule) so its figures are not this design's
release20_link,d2d_link,signoff,15.4,0.0,2.3,102,0,6901,84c84d9,release 2.0 at 833 ps: SIGNOFF PASS; drop VDD 0.33% VSS 0.40%; 909 ps timing run passes
release20_top,d2d_top,signoff,12.7,0.0,10.6,113,0,37715,84c84d9,release 2.0 at 833 ps: SIGNOFF PASS; every own check passes; flat +14.5 ps setup and +7.2 ps hold; 909 ps timing run passes
overflow_trial_A18,d2d_link,signoff,30.9,0.0,12.4,29,,6901,527ddc9,overflow trial (runs/d2d_link_route.rst): east strip 2.5 um; ftin band lower; replay straps 4.32 um; extra pair above the foot; end of global routing 11; drop 0.36/0.388%
overflow_trial_A24,d2d_link,signoff,25.9,0.0,8.2,40,,6901,527ddc9,overflow trial: A18 with replay straps 6.48 um and a band without rows or straps at the replay SRAM's foot; end 5; drop 0.486% at the replay SRAM (fail)
overflow_trial_A29,d2d_link,signoff,21.1,0.0,8.0,6,,6901,527ddc9,overflow trial: A24 with replay straps 4.32 um and queue SRAM pairs every 0.48 um only around the centre line; end 36; drop 0.61% at a clock leaf buffer (fail)
overflow_trial_A35,d2d_link,signoff,35.6,0.0,7.7,2,,6901,527ddc9,overflow trial: A29 with a core pair beside the west queue column and trial hooks; end 2; drop VSS 0.403% (fail)
overflow_trial_A43,d2d_link,signoff,4.7,0.0,9.7,2,,6901,527ddc9,overflow trial: the layout taken for release 2.1 (ftin band as released; second channel pair); end 2; drop 0.36/0.35%
overflow_trial_B3,d2d_top,signoff,-9.2,-53.6,4.3,3,,37715,527ddc9,overflow trial (runs/d2d_top_route.rst): clock gates one level up and write buffer SRAM clocks two levels up; end 8; setup miss on ahb_hready
overflow_trial_B7,d2d_top,signoff,2.4,0.0,-2.3,6,,37715,527ddc9,overflow trial: B3's changes on partition trial A18 and a second route; end 8; hold miss on ahb_haddr[2]
overflow_trial_B15,d2d_top,signoff,7.7,0.0,10.0,3,,37715,527ddc9,overflow trial: one M7 pair in three over the hub; end 3; drop 1.92/1.89%
overflow_trial_B16,d2d_top,signoff,11.0,0.0,8.6,0,,37715,527ddc9,overflow trial: B15 without hold padding in the tree and global-route repairs; end 0
release21_link,d2d_link,signoff,4.7,0.0,9.7,2,0,6901,97ebcf5,release 2.1 at 833 ps: SIGNOFF PASS; global routing 2 tracks short at the first route and at the end of the stage; drop VDD 0.36% VSS 0.35%; 909 ps timing run passes
release21_top,d2d_top,signoff,20.4,0.0,7.2,23,0,37715,97ebcf5,release 2.1 at 833 ps: SIGNOFF PASS; every own check passes; global routing 23 tracks short at the first route and 20 at the end of the stage; flat +21.5 ps setup and +7.2 ps hold; 909 ps timing run passes
overflow_trial_A49,d2d_link,signoff,7.0,0.0,9.6,1,,6901,2a82003,overflow trial (runs/d2d_link_route.rst): release 2.1's layout with no non-default rule on the clock tree; global routing 1 track short at the first route and none at the end of the stage; drop 0.36/0.35%
overflow_trial_A58,d2d_link,signoff,12.6,0.0,9.0,0,,6901,2a82003,overflow trial: A49 with global routing without slack weights; no overflow at the first route or the end of the stage; drop 0.36/0.35%; the flow taken for release 2.2
overflow_trial_B38,d2d_top,signoff,13.0,0.0,8.5,10,,37715,2a82003,overflow trial (runs/d2d_top_route.rst): M6 pairs 1 and 4 cut over the SRAM row on partition A49; first route 10 and end 7; other draws 26/13 and 23/18; not taken
overflow_trial_B48,d2d_top,signoff,1.3,0.0,7.6,15,,37715,2a82003,overflow trial: release 2.1's top flow on partition A58; first route 15 and end 11; another draw 17/7; the top of release 2.2
release22_link,d2d_link,signoff,12.6,0.0,9.0,0,0,6901,c0b1a07,release 2.2 at 833 ps: SIGNOFF PASS; no global-route overflow at the first route or the end of the stage; drop VDD 0.36% VSS 0.35%; 909 ps timing run passes
release22_top,d2d_top,signoff,1.3,0.0,7.6,15,0,37715,c0b1a07,release 2.2 at 833 ps: SIGNOFF PASS; every own check passes; global routing 15 tracks short at the first route and 11 at the end of the stage; flat +3.8 ps setup and +4.8 ps hold; 909 ps timing run passes
overflow_trial_B53,d2d_top,grt,,,,31,,,2c66e07,overflow trial (runs/d2d_top_route.rst): write buffer SRAMs in two columns beside the walls 9 um from them; first route 31 and end 31; not taken
overflow_trial_B57,d2d_top,grt,,,,29,,,2c66e07,overflow trial: the outer buses' launch registers in regions above the SRAM row; first route 29 and end 29; not taken
overflow_trial_B65,d2d_top,grt,,,,39,,,2c66e07,overflow trial: SRAMs in two columns back to back in the middle with the map SRAM between them; first route 39 and end 7; other draws 20/14 and 9/7; not taken
overflow_trial_B77,d2d_top,grt,,,,0,,,61bddf3,overflow trial (runs/d2d_top_route.rst): the partition's reserves in the top's global routing with 0.12 on M7; first route 0 and end 0; seeds 2 and 3 also 0 and 0; taken in release 2.3
overflow_trial_B81,d2d_top,signoff,-0.5,,7.9,0,0,37715,61bddf3,B77 through detailed routing and the ECO with a setup margin of 0: sign-off setup -0.5 ps on ahb_haddr[5] into ahb_hrdata[4] after a hold cell; with the ECO's setup margin of 5 ps +6.3 ps setup and +5.3 ps hold (slack; routing; power and drop checks only)
release23_link,d2d_link,signoff,12.6,0.0,9.0,0,0,6901,d91534d,release 2.3 at 833 ps: SIGNOFF PASS; the partition of release 2.2 (same netlist and DEF); no global-route overflow; drop VDD 0.36% VSS 0.35%; 909 ps timing run passes
release23_top,d2d_top,signoff,6.3,0.0,5.3,0,0,37715,d91534d,release 2.3 at 833 ps: SIGNOFF PASS; every own check passes; no global-route overflow at the first route or the end of the stage; flat +7.7 ps setup and +2.3 ps hold; 909 ps timing run passes
spare_trial_A60,d2d_link,signoff,8.6,,10.5,7,,6901,99f991c,spare trial (runs/d2d_link_route.rst): 16 groups after global placement; overflow 7/7/2/2 (first route; design repair; timing repair; end); slack routing power drop only
spare_trial_A61,d2d_link,grt,,,,2,,,e2e5707,spare trial: open rows covered; soft keep-outs at SRAM pins and the east edge; 20 groups; overflow 2/2/2/2
spare_trial_A62,d2d_link,grt,,,,2,,,44d0377,spare trial: 6 um clear above and below the foot band; overflow 2/1/1/1
spare_trial_A63,d2d_link,grt,,,,2,,,44d0377,spare trial: A62 with 5 um soft along the east edge; overflow 2/0/0/0
spare_trial_A64,d2d_link,grt,,,,2,,,44d0377,spare trial: A62 with M3 and M5 reserves 0.10; overflow 2/2/2/2
spare_trial_A65,d2d_link,signoff,1.1,,11.3,0,,6901,44d0377,spare trial: A62 with M3 and M5 reserves 0.08; overflow 0/0/0/0; setup on rx_phy_up into phy_up; slack routing power drop only
spare_trial_A66,d2d_link,grt,,,,0,,,44d0377,spare trial: A65 with placement seed 1; overflow 0/0/0/0
spare_trial_A67,d2d_link,grt,,,,1,,,44d0377,spare trial: A65 with placement seed 2; overflow 0/0/1/1
spare_trial_A68,d2d_link,signoff,49.0,0.0,9.1,0,0,6901,39056dd,spare trial: A65 with rows 10 um and longer covered; overflow 0/0/0/0; reach 16.1 um; whole sign-off SIGNOFF PASS; taken in release 2.4
spare_trial_B82,d2d_top,signoff,13.1,,8.6,2,,37715,99f991c,spare trial (runs/d2d_top_route.rst): 40 groups on release 2.3's partition; overflow 2/2/1/1; slack routing power drop only
spare_trial_B83,d2d_top,signoff,18.6,,7.5,0,,37715,e2e5707,spare trial: open rows covered; soft keep-outs at SRAM pins and the hub's edges; 59 groups on release 2.3's partition; overflow 0/0/0/0
spare_trial_B84,d2d_top,grt,,,,2,,,39056dd,spare trial: B83 on partition A65; overflow 2/2/1/1
spare_trial_B85,d2d_top,signoff,2.2,,7.3,0,,37715,f33d5c9,spare trial: rows 10 um and longer covered; 61 groups on partition A68; overflow 0/0/0/0; setup on fab_wd_valid into the write buffer's occupancy; taken in release 2.4
spare_trial_B86,d2d_top,grt,,,,1,,,f33d5c9,spare trial: B85 with 6 um soft beside the hub's edges; overflow 0/0/1/0
release24_link,d2d_link,signoff,49.0,0.0,9.1,0,0,6901,d979e49,release 2.4 at 833 ps: SIGNOFF PASS; 20 spare groups (1.18% of placed cells; farthest cell 16.1 um); no global-route overflow; drop VDD 0.36% VSS 0.35%; 909 ps timing run passes
release24_top,d2d_top,signoff,17.0,0.0,8.1,0,0,37715,d979e49,release 2.4 at 833 ps: SIGNOFF PASS; 62 spare groups (2.69%; farthest 17.0 um); every own check passes incl. the spare check; no global-route overflow; flat +20.6 ps setup and +4.4 ps hold; 909 ps timing run passes
eco_trial_link,d2d_link,signoff,49.0,0.0,9.9,0,0,6901,a9c03c8,metal-only ECO trial on release 2.4 (runs/eco_trial.rst): spare_19_buf ahead of u_read_queue.head0[57]/SI; 0 cells added/removed/moved/resized; 3 nets rerouted; SIGNOFF PASS d2d_link_eco with frozen; top and flat timing pass on its views
eco_trial_top,d2d_top,signoff,17.0,0.0,8.2,0,0,37715,a9c03c8,metal-only ECO trial on release 2.4: spare_17_buf ahead of u_hub.u_write_buffer.beats_written[3]/SI; 0 cells added/removed/moved/resized; 3 nets rerouted; SIGNOFF PASS d2d_top_eco with frozen
release25_link,d2d_link,signoff,30.8,0.0,10.5,0,0,6901,f4b41d8,release 2.5 at 833 ps (link protocol repaired): SIGNOFF PASS; 20 spare groups (1.16%; farthest 16.0 um); no global-route overflow at the end of each step; drop VDD 0.36% VSS 0.35%; mutants 29 of 30 with the link protocol bench
release25_top,d2d_top,signoff,3.6,0.0,7.7,1,0,37715,f4b41d8,release 2.5 at 833 ps: SIGNOFF PASS; 59 spare groups (2.59%; farthest 16.5 um); every own check passes incl. the link protocol bench on RTL and netlists (NAK during replay 5 cycles); 1 track of global-route overflow cleared by detailed routing; flat +11.1/+6.6 ps; 909 ps timing run passes
