run,rtl,abc_script,banks,stage,synth_cells,logic_cells,placed_instances,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
place-01,pre-integration A,default,8,place,52335,50883,,,,-158.7,-57778.2,,,,synth_abc_script.rst
place-02,pre-integration B,delay,8,place,59892,,,,,-22.3,-108.1,,,,synth_abc_script.rst
place-03,pre-integration C,delay,8,place,57568,,79874,,,-132.0,-4826.5,,,,place_held_nets.rst
place-04,pre-integration C,delay,8,place,57568,,79915,10663,59.7,-106.0,-3508.3,,,,place_held_nets.rst
place-05,pre-integration C,default,8,place,51664,,74704,10333,60.2,-76.5,-785.0,,,,synth_abc_script.rst
place-06,a4a6870,default,8,place,51639,50552,74816,10356,60.3,-113.5,-327.6,,,,place_first_integration.rst
place-07,a4a6870,delay,8,place,57302,,79746,10603,59.6,-59.8,-2604.9,,,,synth_abc_script.rst
synth-b7,676a9d1,default,7,synth,52353,51261,,,,,,,,,banks_count.rst
synth-b8,676a9d1,default,8,synth,51630,50565,,,,,,,,,banks_count.rst
synth-b9,676a9d1,default,9,synth,53460,52400,,,,,,,,,banks_count.rst
place-08,5c75c41,default,8,place,51494,49922,,10305,53.9,7.0,0.0,,,,place_lane_key_read.rst
cts-08,5c75c41,default,8,cts,,,,,,-3.6,,7.6,,,tree_first.rst
grt-08,5c75c41,default,8,grt,,,,,61,0.7,,3.9,0,,tree_first.rst
drt-08,5c75c41,default,8,drt (stopped),,,,,,,,,,23464 at 80% of iteration 0,tree_first.rst
route-01,a4a6870,default,8,cts (stopped in hold repair),51639,,,,,,,-190.1,,,route_sram_clock_tap.rst
route-02,a4a6870,default,8,grt,51639,,,11451,63,-0.3,-0.3,8.6,0,,route_sram_clock_tap.rst
route-03,a4a6870,default,8,grt,51639,,,11231,63,0.0,0.0,10.0,0,,route_scan_order.rst
route-04,a4a6870,default,8,grt (gate stopped on the two-dimensional report),51639,,,10633,61,-2.2,,10.0,1,,route_scan_order.rst
place-09,5c75c41,default,8,place,51494,49922,,10305,53.9,7.0,0.0,,,,route_first_pass.rst
cts-09,5c75c41,default,8,cts,,,,,,-3.6,-14.3,7.6,,,route_first_pass.rst
grt-09,5c75c41,default,8,grt,,,,10525,61,-2.3,-2.3,3.7,0,,route_first_pass.rst
drt-09,5c75c41,default,8,drt (7 iterations; 108 min on 8 threads),,,,10525,61,,,,,0,route_first_pass.rst
final-09,5c75c41,default,8,final (stopped once on DPL-0050; GDS),,,,10525,61,-28.3,-70.7,-1.2,,0,route_first_pass.rst
signoff-09,5c75c41,default,8,whole signoff (FAIL: slack; clocks; electrical; record),51478,,,10371,,-28.3,,-10.3,,0,route_first_pass.rst
eco-09,5c75c41,default,8,eco (stopped at 10% of a full reroute),,,,,,,,,,,route_first_pass.rst
tree-00,5c75c41,default,8,cts tree only (insertion 525.3 ps; skew 142.7 ps),,,,,,,,,,,clock_tree_split.rst
tree-01,5c75c41,default,8,cts tree only (473.6 ps; 98.6 ps),,,,,,,,,,,clock_tree_split.rst
tree-03,5c75c41,default,8,cts tree only (473.6 ps; 103.6 ps),,,,,,,,,,,clock_tree_split.rst
tree-08,5c75c41,default,8,cts tree only (430.7 ps; 141.9 ps),,,,,,,,,,,clock_tree_split.rst
tree-11,5c75c41,default,8,cts tree only (430.6 ps; 77.3 ps),,,,,,,,,,,clock_tree_split.rst
tree-14,5c75c41,default,8,cts tree only (358.4 ps; 73.9 ps),,,,,,,,,,,clock_tree_split.rst
tree-15,5c75c41,default,8,cts tree only (374.8 ps; 85.3 ps),,,,,,,,,,,clock_tree_split.rst
tree-17,5c75c41,default,8,cts tree only (354.0 ps; 64.4 ps),,,,,,,,,,,clock_tree_split.rst
tree-19,5c75c41,default,8,cts tree only (432.1 ps; 142.5 ps),,,,,,,,,,,clock_tree_split.rst
tree-22,5c75c41,default,8,cts tree only (355.6 ps; 66.1 ps),,,,,,,,,,,clock_tree_split.rst
tree-23,5c75c41,default,8,cts tree only (301.5 ps; 57.1 ps),,,,,,,,,,,clock_tree_split.rst
tree-24,5c75c41,default,8,cts tree only (323.4 ps; 52.4 ps),,,,,,,,,,,clock_tree_split.rst
cts-10,5c75c41,default,8,cts (split gates),,,,,,-2.3,-2.3,-0.3,,,route_first_pass.rst
grt-10,5c75c41,default,8,grt,,,,10449,61,-16.4,-41.2,-21.0,0,,route_first_pass.rst
drt-10,5c75c41,default,8,drt (8 iterations; 85 min on 8 threads),,,,10449,61,,,,,0,route_first_pass.rst
eco-10,5c75c41,default,8,eco (8 threshold voltage swaps),,,,10449,61,5.4,0.0,-19.4,,0,route_first_pass.rst
grt-11,5c75c41,default,8,grt (last repair after the final reroute),,,,,,0.9,0.0,10.0,0,,route_first_pass.rst
drt-11,5c75c41,default,8,drt (7 iterations; 80 min on 8 threads),,,,,61,,,,,0,route_first_pass.rst
eco-11,5c75c41,default,8,eco (2 threshold voltage swaps),,,,,61,4.7,0.0,-5.5,,0,route_first_pass.rst
final-11,5c75c41,default,8,final (GDS and views; no signoff run yet),,,,,61,4.7,0.0,-5.5,,0,route_first_pass.rst
final-10,5c75c41,default,8,final (GDS and views),,,,10294,60.1,5.4,0.0,-19.4,,0,route_first_pass.rst
signoff-10,5c75c41,default,8,whole signoff (FAIL: slack; electrical),51478,,,10294,60.1,5.4,0.0,-19.4,,0,route_first_pass.rst
eco-hold-11,5c75c41,default,8,eco (20 hold buffers on eco-11 and incremental detailed route; stopped at 30% of the first iteration with 975645 violations),,,,,,,,,,,route_first_pass.rst
cts-12,5c75c41,default,8,cts (split clock gates take local test enables; 5160 hold buffers),,,,,,-2.1,-2.1,-0.2,,,route_first_pass.rst
grt-12,5c75c41,default,8,grt (last repair with 20 ps hold margin; 3715 hold buffers; 47 min),,,,,61,-7.1,-9.6,19.1,0,,route_first_pass.rst
grt-13,5c75c41,default,8,grt (last repair with 30 ps hold margin; 6269 hold buffers; 161 min; not routed),,,,,63,-6.9,-12.1,-0.7,0,,route_first_pass.rst
drt-12,5c75c41,default,8,drt (6 iterations; 64 min on 8 threads),,,,,,,,,,0,route_first_pass.rst
eco-12,5c75c41,default,8,eco (20 threshold voltage swaps),,,,,,7.8,0.0,0.9,,0,route_first_pass.rst
signoff-12,5c75c41,default,8,whole signoff on final-12 (FAIL: slack pending row left; open: electrical 28 slew pins),51478,,,10599,60.9,7.8,0.0,0.9,,0,route_first_pass.rst
eco-14,5c75c41,default,8,eco on drt-12 (20 setup and 2 slew threshold voltage swaps),,,,,,8.0,0.0,0.9,,0,route_first_pass.rst
final-14,5c75c41,default,8,final (GDS and views),,,65604,10599,60.9,8.0,0.0,0.9,,0,route_first_pass.rst
signoff-14,5c75c41,default,8,whole signoff on final-14 (SIGNOFF PASS),51478,,65604,10599,60.9,8.0,0.0,0.9,,0,route_first_pass.rst
cts-16,5c75c41,default,8,cts (chains ordered by clock leaf; 4544 hold buffers),,,,,,1.0,,1.4,,,hold_fixes.rst
grt-16,5c75c41,default,8,grt (chains ordered by clock leaf; 1617 hold buffers; 20 min),,,,,,0.9,,18.2,0,,hold_fixes.rst
grt-fit-12,5c75c41,default,8,grt on cts-12 (wire estimate fitted to extraction; 4612 hold buffers; not taken),,,,,,0.5,,18.3,0,,hold_breakdown.rst
drt-16,5c75c41,default,8,drt on grt-16 (56 min on 8 threads under load),,,,,,,,,,0,hold_fixes.rst
eco-16,5c75c41,default,8,eco on drt-16 (2 threshold voltage swaps),,,,,,5.3,0.0,7.6,,0,hold_fixes.rst
eco-cells-14,5c75c41,default,8,eco-cells on final-14 (7 hold buffers; 17 nets rerouted; 0 router violations),,,,,,8.0,0.0,10.7,,0,hold_fixes.rst
release-17,5c75c41,default,8,make signoff from a clean clone of 11e20b1 (SIGNOFF PASS with lock goals and record; repeats final-14),51478,49922,65604,10599,60.9,8.0,0.0,0.9,0,0,release_1_0.rst
release-19-grt,5c75c41,default,8,grt of a clean clone of d24c93f (chains ordered by clock leaf; 4544 + 1639 hold buffers; 24 min),,,,,,0.9,0.0,12.9,0,,hold_fixes.rst
release-19-eco,5c75c41,default,8,drt and threshold voltage ECO (0 router violations; 44 slew pins up to 13.4 ps over on one net),,,,,,8.0,0.0,9.2,,0,hold_fixes.rst
release-19-eco-cells,5c75c41,default,8,ECO stage of 0e2fe69 (1 slew and 14 hold buffers; 30 nets rerouted; check failed: 25 slew pins up to 7.9 ps over),,,,,,8.0,0.0,15.0,,0,hold_fixes.rst
release-19-eco-cells-m20,5c75c41,default,8,ECO stage of 2ab5000 on the same database (25 buffers; 47 nets rerouted; functional check met; shift check failed: hold -16.6 ps at FF),,,,,,8.0,0.0,15.0,,0,hold_fixes.rst
release-20-fanout-grt,5c75c41,default,8,grt with a fanout limit of 64 at the last repair (3925 + 421 + 1955 hold buffers; 33 slew violations up to 81 ps over; stopped),,,,,,-0.2,-0.3,16.3,0,,release_1_1.rst
release-20-grt,5c75c41,default,8,grt splitting 9 wide nets (3925 + 421 + 1955 hold buffers; 28 min),,,,,,-0.2,-0.2,16.2,0,,release_1_1.rst
release-20-eco,5c75c41,default,8,drt (73 min; 0 violations) and threshold voltage ECO (5 swaps; no slew pin over),,,,,,13.6,0.0,4.6,,0,release_1_1.rst
release-20-eco-cells,5c75c41,default,8,ECO stage (12 slew and 6 hold buffers; 0 router violations; func and shift checks met),,,,,,13.6,0.0,13.3,,0,release_1_1.rst
release-1-0-rebuild,5c75c41,default,8,signoff of a clean clone of 11e20b1 (SIGNOFF PASS; 5160 + 998 + 3309 hold buffers),51478,49922,65274,10574,61.3,4.7,0.0,2.9,0,0,release_1_1.rst
release-20,5c75c41,default,8,signoff --record of commit 3258b29 (SIGNOFF PASS; 28 checks; 6307 hold buffers),51478,49922,61973,10325,60.6,13.6,0.0,13.3,0,0,release_1_1.rst
release-21,5c75c41,default,8,signoff --release of commit 7d91a9c (SIGNOFF PASS; 29 checks; 6307 hold buffers; release 1.1),51478,49922,61973,10325,60.6,13.6,0.0,13.3,0,0,release_1_1.rst
release-21-again,5c75c41,default,8,flow-final of commit 67adc99 (release 1.1's flow) on this machine; 3925 + 452 + 2113 hold buffers; ECO stage stopped on DRT-1231; threshold voltage ECO database with the release 1.2 constraints: SRAM hold -0.69 ps at FF (wns and hold columns: its own constraints),51478,49922,,,,9.4,0.0,4.3,0,,release_1_2.rst
release-22,5c75c41,default,8,signoff --release of commit 8e3d41c (SIGNOFF PASS; 29 checks; 4199 + 2598 hold buffers; no ECO stage; release 1.2),51478,49922,62453,10361,60.3,11.8,0.0,10.7,0,0,release_1_2.rst
