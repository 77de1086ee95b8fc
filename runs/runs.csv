run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
part-00-synth-w4,2026-12-24,synth (failed),-,-,-,-,-,-,-
part-01-synth-w3,2026-12-25,floorplan,-,-,-,-,-,16103,11908
part-01-synth-w4,2026-12-25,synth,-,-,-,-,-,-,13164
part-01-synth-w5,2026-12-25,synth,-,-,-,-,-,-,14433
part-01-synth-w6,2026-12-25,synth (floorplan refused),-,-,-,-,-,-,15692
part-02-place-w4,2026-12-25,global placement,39.3,0.0,9.3,103,-,16560,14535
part-03-place-w5,2026-12-25,global placement,49.0,0.0,8.6,0,-,18149,15781
top-01-fences,2026-12-24,global placement (diverged),-,-,-,-,-,228220,-
top-02-reset-west,2026-12-25,placement,-132.5,-660.6,-1.8,-,-,228220,-
top-02-reset-middle,2026-12-25,placement,-42.5,-42.5,-1.8,-,-,228220,-
top-04-result-clear,2026-12-25,placement,-310.6,-628.2,-1.8,0,-,233162,19268
top-04-timing-driven,2026-12-25,global placement (crashed),-,-,-,-,-,233162,-
top-04-result-gate,2026-12-25,placement,-46.0,-90.8,-1.8,0,-,233162,18972
top-05-five-ways,2026-12-25,placement,-138.5,-564.9,-1.7,0,-,267860,19171
top-06-reset-copies,2026-12-25,placement,-1.9,-2.5,-1.7,0,-,267860,19158
part-04-cts,2026-12-25,clock tree and repair,17.2,0.0,-0.3,-,-,3008,20082
part-05-grt,2026-12-25,global route,10.2,0.0,-2.9,0,-,3066,20821
top-07-cts,2026-12-25,clock tree,-110.6,-987.5,-74.3,-,-,267860,29890
top-07-grt,2026-12-25,global route (no repair),-172.3,-11597.9,-77.3,0,-,267860,29890
part-05-route,2026-12-25,sign-off (routed and streamed),-10.6,-20.1,-10.7,0,6,3066,20825
top-08-cts-ungated-port,2026-12-25,global route,-173.5,-15027.6,-28.5,0,-,267860,31167
part-06-grt,2026-12-25,global route,-12.1,-22.9,10.1,0,-,3176,22659
part-06-route,2026-12-25,detailed route,-84.7,-1996.9,8.7,0,0,3176,22659
part-06-eco,2026-12-25,sign-off (ECO round on the routed database),19.6,0.0,3.7,0,0,3178,22662
top-09-grt,2026-12-25,global route with repair (congested after repair),-77.2,-1928.7,10.0,0,-,267860,-
top-10-cts,2026-12-25,clock tree (stopped: partitions unreachable),-,-,-,-,-,267860,-
top-11-route,2026-12-25,detailed route (ECO round stopped: DRT-1231),-33.1,-108.7,-19.4,0,0,267860,29621
top-12-grt,2026-12-25,global route (routed again after repair),-182.7,-2248.3,1.3,0,-,267860,28861
top-13-grt,2026-12-25,global route with repair,-42.7,-273.6,9.4,0,-,267860,29211
top-13-route,2026-12-25,sign-off (routed; ECO round stopped: DRT-1231),-60.0,-178.3,-27.5,0,0,267860,29211
top-14-grt,2026-12-25,global route with repair,-1.7,-,8.5,0,-,267860,-
top-14-route,2026-12-25,ECO round one and final (second round and sign-off lost with the machine),-7.4,-,-12.1,0,0,267860,-
part-07-eco-all-nets,2026-12-25,ECO round with every net routed again (not used),-3.6,-6.2,0.5,0,0,3178,22662
part-08,2026-12-25,sign-off (rebuilt from a clean checkout),19.6,0.0,3.7,0,0,3178,22662
part-08-revb-1,2026-12-25,sign-off of the revision B ECO (slew fails on one net),7.4,0.0,3.8,0,0,3186,22755
part-08-revb-2,2026-12-25,sign-off of the revision B ECO (long net buffered in the repair round),11.0,0.0,3.8,0,0,3186,22757
top-15,2026-12-25,ECO round two and final (GDS and views),1.8,0.0,2.3,0,0,267860,31191
part-09,2026-12-26,sign-off (rebuilt from a clean checkout; bench with the widened failover test),19.6,0.0,3.7,0,0,3178,22662
top-16,2026-12-26,ECO round two and final (GDS and views); partition hold arcs derated,4.1,0.0,0.0,0,0,267860,31180
top-17,2026-12-26,ECO round three and final (GDS and views); sign-off routing check finds check_drc markers,4.4,0.0,2.7,0,0,267860,31211
part-10-revb,2026-12-26,sign-off of revision B with its ECO goal (eco_cells_changed 109 of 200),11.0,0.0,3.8,0,0,3186,22760
top-18-revb,2026-12-26,sign-off of revision B of the top on its own database with a frozen table (nothing changed),4.4,0.0,2.7,0,0,267860,31211
release-1.0,2026-12-27,bfe_part sign-off under --release from a clean checkout (sign-off figures),19.6,0.0,3.7,0,0,3178,22666
release-1.0,2026-12-27,bfe_part_revb sign-off under --release from a clean checkout (sign-off figures),11.0,0.0,3.8,0,0,3186,22760
release-1.0,2026-12-27,bfe_top sign-off under --release from a clean checkout (sign-off figures; flow hold 2.7),4.4,0.0,4.1,0,0,267860,31211
release-1.0,2026-12-27,bfe_top_revb sign-off under --release from a clean checkout (sign-off figures),4.4,0.0,4.1,0,0,267860,31211
sram-views,2026-12-28,power and ir of bfe_part and bfe_top on the release-1.0 layouts with the SRAM views (bfe_part 19.4 mW; bfe_top 180.2 mW),-,-,-,-,-,-,-
top-19-correlation,2026-12-28,release 1.0's top databases timed on the tree's and global route's estimates against their extraction (no build),-50.2,-170.8,-36.0,0,0,267860,30305
top-20-route,2026-12-28,top with fitted wire estimates and one local ECO round (flow summary after the round; partial sign-off failed port skew and two slews),7.0,0.0,3.3,0,0,267860,33961
top-21-route,2026-12-28,top from the tree with the port-register aim and root delay loop (routed and extracted; the ECO round stopped on DRT-1231 and is run again),-52.6,-246.7,-13.9,0,0,267860,34542
top-21-route,2026-12-28,ECO round of run top-21 with the DRT-1231 retry (second route of the session stuck at 308 violations on gated clock nets; flow summary),5.9,0.0,-5.3,0,308,267860,34698
handoff-sdc,2026-12-28,bfe_part sign-off from a clean build folder on an Intel Xeon machine; hand-off SDC read without the sign-off command (sign-off figures),19.6,0.0,3.7,0,0,3178,22666
handoff-sdc,2026-12-28,bfe_part_revb sign-off from the same build; hand-off SDC read without the sign-off command (sign-off figures),11.0,0.0,3.8,0,0,3186,22760
top-22-signoff,2026-12-29,bfe_top whole sign-off of the present flow's top rebuilt from e9d08b4 (sign-off figures; 0 markers at sign-off against the router's 308 on non-default-rule clock nets),6.4,0.0,-4.9,0,0,267860,34698
