run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth_four_lanes,f098293,synthesis,,,,,,,78659 cells with SCORE_LANES = 4; set SCORE_LANES = 2
place_first,6e764a4,detailed placement,9.4,0.0,,0,,19159,ideal clocks; 54760 cells; utilization 51.97%; netlist from before the threshold-byte fix
place_threshold_fix,a882ea6,detailed placement,-0.9,-0.9,,,,19151,ideal clocks; 54609 cells; utilization 51.94%; SLVT 1 cell; built by .ci/run and make place in a fresh clone
cts_first,1ddd1bb,cts,0.0,0.0,14.8,,,,macro clock pins at 306 ps slew at TT behind ICGx1; 5839 hold buffers
grt_first,1ddd1bb,global route,0.0,0.0,0.5,0,,20617,core_clk worst setup +0.46 ps at SS; 13.5 min; superseded by the macro clock buffers
cts_macro_buffers,fd86e62,cts,0.0,0.0,14.8,,,,BUFx12 at each gated macro clock pin; macro clock-pin slew 41 ps at TT
grt_macro_buffers,fd86e62,global route,0.0,0.0,14.9,0,,20603,core_clk worst setup +0.46 ps at SS; 486 hold buffers; 11 min; detailed route started
scan_shift_grt,fd86e62,global route,,,,,,,scan report PASS (24 chains of 307 to 308, 4 lockup latches); scan shift 24 passed 0 failed on the global-route netlist
route_first,b71dbb5,detailed route,,,,0,0,20603,0 router violations after 7 passes; 43 min; 415207 um of wire
final_first,b71dbb5,gds,0.0,0.0,4.2,0,0,20603,SPEF per corner: core_clk SS setup +30.1 ps; FF hold +4.2 ps; SS hold +27.1 ps
signoff_first,b71dbb5,gds,0.0,0.0,4.2,0,276,20603,signoff FAIL: electrical slew on bist_active (197 loads on INVx1); bist and capture setup; shift hold -331.6 ps at tap synchronizers; M6.W.2; VSS drop 3.43%; scan port delays; coverage build's edges run (a bench bound, corrected after this run)
place_second,6d74978,detailed placement,29.4,0.0,,,,,ideal clocks; 54018 cells; utilization 52.06%; BIST select freed for repair (456 buffers in 35 nets); SLVT 2 cells
cts_second,6d74978,cts,0.0,0.0,14.7,,,,hold +17.9 ps at SS and +14.7 ps at FF on placement parasitics
grt_second,6d74978,global route,-1.0,-1.0,14.9,0,,,no overflow; 397 hold endpoints repaired on macro pins; 9.7 min
route_second,6d74978,detailed route,,,,0,0,,0 router violations; 39.6 min
final_second,6d74978,gds,0.0,0.0,-11.9,0,0,,flow report with the BIST select free: SS hold -11.9 ps at one endpoint; FF hold +0.5 ps
signoff_second,6d74978,gds,-59.6,,-48.9,0,0,,signoff FAIL: rtl (101 of 7613 registers unmatched); sdc (scan port budgets); open: slack (shift setup -59.6 ps into tap_tdo_en SE; shift hold -48.9 ps on scan_en; func hold -5.3 ps on scan_in[21]); electrical (2 pins at 0.3335 ns; 20 scan ports unbuffered); M6.W.2 gone; VSS 1.71% and VDD 0.86%; power 61.264 mW
grt_scan_budget,30be4e4,global route,-118.5,-258.4,14.9,0,,,scan_in at 500 ps outside shift breaks the one-period crossing bound into apb and tap chains; stopped before detailed route
place_third,a63e9e3,detailed placement,-2.6,-2.6,,,,,ideal clocks; 54551 cells after placement; partial rows as registers (74cacbb)
cts_third,a63e9e3,cts,-8.8,-8.8,14.8,,,,2266 hold buffers with scan_en timed in the shift hold pass; 6.4 min
grt_third,a63e9e3,global route,-11.8,-45.4,15.0,0,,,no overflow; 13.3 min
route_third,a63e9e3,detailed route,,,,0,0,,0 router violations; 42.1 min; 397421 um of wire
final_third,a63e9e3,gds,0.0,0.0,9.4,0,0,,flow report: SS hold +30.6 ps; FF hold +9.4 ps; core_clk setup +13.0 ps at a macro clock gate
signoff_third,e84eaed,gds,17.5,0.0,7.9,0,0,,SIGNOFF PASS (30 passed); IR VSS 1.72% VDD 0.87%; power 61.42 mW; own checks pass; tap_tdo 0.251 ns at SS
cts_clean,86b55f7,cts,,,15.0,,,,fresh clone and empty build; hold repair to 15 ps with scan_en timed; 5.8 min
grt_clean,86b55f7,global route,0.0,0.0,,0,,,no overflow; worst setup 0.0 ps at the borrowing lockup latch; 11.5 min
route_clean,86b55f7,detailed route,,,,0,0,,0 router violations; 39.8 min; 397884 um of wire; 25.8 GB peak
final_clean,86b55f7,gds,-5.0,-5.0,1.1,0,0,,flow report: SS setup -5.0 ps at a macro data pin; FF hold +1.1 ps
signoff_clean,86b55f7,gds,0.0,0.0,1.1,0,0,,SIGNOFF PASS (30 passed) with the die area goal and the record check; own checks pass; IR VSS 1.72% VDD 0.87%; 61.46 mW; 96 min from a fresh clone
route_release,bead341,detailed route,,,,0,0,,release run; repeats the clean rebuild: 397884 um of wire; 0 router violations; 36.2 min
eco_release,bead341,eco,0.0,0.0,8.1,0,0,,flow extraction: FF hold +0.6 to +8.1 ps and SS hold +6.6 to +31.1 ps; 35 hold buffers and one Vt swap; reroute from the guides with 0 violations; 35 min
signoff_release,bead341,gds,32.3,0.0,5.4,0,0,,make release: SIGNOFF PASS under --release (30 passed); every own check and view check passes; IR VSS 1.72% VDD 0.87%; 61.46 mW; 2 h 16 min from a fresh clone; wns is the worst flop endpoint at SS
eco1_try2,work tree after cb3f642,eco1 detailed route,,,,,,,kept 1.0 wires with guides only on the 65 touched nets; 1668338 router violations after the first pass; checkConnectivity break on 8267 nets; signal 11 after 16 min at 29 GB
eco1_try3,cb3f642,eco1 gds,0.0,0.0,11.9,,,,held nets special without their shapes; 0 router violations; sign-off lvs: 39 shorts and 13 wires missing from the GDS; frozen: 42712 nets rerouted by extraction's reordering
eco1_try4,318ee87,eco1 gds,0.0,0.0,12.0,,2,,held shapes as special wires; 3 shorts on held wires released and routed again (68 nets); sign-off drc: 2 M3.S.6; routing: 4 M2 and 2 M3 corner spacing
eco1_try5,8c525fb,eco1 gds,0.0,0.0,12.0,,0,,blocked cells placed again; 65 nets and 27 cells; frozen lvs and drc pass; routing: 4 M2 corner spacing in signoff/pending; SIGNOFF OPEN with 30 passed
eco1_try6,8c525fb,eco1 detailed route,,,,,,,outside the flow: wires read back through DEF and held nets left routed; 145 violations after the first pass and 81 metal spacing after the fifth; stopped for the release run
eco1_try7,work tree after 8c525fb,eco1 check,,,,,,,check session with drt::check_drc around the routed nets; released 4 then 1 1 1 2 held nets over five rounds without converging; stopped
eco1_try8,work tree after 8c525fb,eco1 detailed route,,,,,,,non-default rule with corner spacing as spacing on the routed nets; 81 violations (M2 to M7) and 76 (M2 and M3 only) at the end; stopped
eco1_try9,work tree after 8c525fb,eco1 detailed route,,,,,,,after a check the 1037 held nets within 1 um of the routed guides left routed; 33 eolKeepOut EOL and metal spacing violations on them from the first pass on; stopped
release11_rev1,8c525fb,gds,32.3,0.0,5.4,0,0,,make release: revision 1 SIGNOFF PASS under --release (30 passed); 133 of 134 figures and all 18 views equal release 1.0; 3 h 0 min from a fresh clone
release11_rev2,8c525fb,eco1 gds,32.3,0.0,12.0,0,0,,make release: revision 2 SIGNOFF FAIL under --release (31 passed; routing: 4 M2 corner spacing in signoff/pending); frozen 27 cells 65 nets; every project and view check passes; abstract equal to revision 1
eco1_try10,work tree after 461ceab,eco1 check,,,,,,,route again with the check's gaps as routing obstructions; two routes moved to the held corner's other side; with both sides obstructed two routes shorted the obstructions (as found and one track wider)
eco1_try11,work tree after 461ceab,eco1 check,,,,,,,held patches (99838 rectangles on 42680 nets) copied as special shapes; route clean; check: the u_radix/_0901_ corner gone and three M2 corners stay plus one new on M3
eco1_try12,work tree after 461ceab,eco1 detailed route,,,,,,,held nets of the four markers left routed through DEF; the router routed u_apb/net8286 again and kept an eolKeepOut on M4 far from the change; stopped
eco1_try13,fabdb51,eco1 check,,,,,,,patch on each new route across the corner gap into the held span (four patches of 17 and 18 nm); check: no marker between new and held nets; revision 2 signoff run on the release 1.1 revision 1 database: SIGNOFF PASS (32 passed)
eco1_check_fault,fabdb51,eco1 check,,,,,,,check on the routed database of the 8c525fb release with its four patches listed as made but not written: fails (the patch was made and the violation stays)
release11b_rev1,fabdb51,gds,32.3,0.0,5.4,0,0,,make release: revision 1 SIGNOFF PASS under --release (30 passed); 133 of 134 figures equal the first 1.1 run and all 18 views equal release 1.0; 2 h 56 min from a fresh clone
release11b_rev2,fabdb51,eco1 gds,32.3,0.0,12.0,0,0,,make release: revision 2 SIGNOFF PASS under --release (32 passed); four corner patches by the check; frozen 27 cells 65 nets; every project and view check passes; abstract equal to revision 1
atpg_dev,f823af1,atpg,,,,,,,bonobo-atpg on the release 1.1 netlist of revision 2: 2714 patterns; test coverage 91.42%; two runs byte-identical
release12_rev1,d8ccdc1,gds,32.3,0.0,5.4,0,0,,make release in a clone whose layout was built at e4ac976: revision 1 SIGNOFF PASS under --release (30 passed); 18 views equal release 1.1; 1 h 45 min after the layout
release12_rev2,d8ccdc1,eco1 gds,32.3,0.0,12.0,0,0,,same run: revision 2 SIGNOFF PASS under --release (32 passed); 18 views equal release 1.1 plus the STIL view; stuck-at test coverage 91.42%; 2715 patterns replayed without a mismatch; 120 of 120 sampled detected faults caught
release12_fresh,d8ccdc1,eco1 gds,32.3,0.0,12.0,0,0,,make release in one piece from a fresh clone: both revisions SIGNOFF PASS under --release (30 and 32 passed); every step passed; views and STIL view equal to the two-step run; 3 h 51 min on a shared machine
r3_floorplan_sized,af0fc09,floorplan,,,,,,,unchanged flow sized the core to 52% again: 239.085 x 157.950 um core and a die over the locked 38600 um2; stopped; the core is now fixed at 578 rows
r3_cts_macro_tree,af0fc09,clock tree,-65.1,,-302.7,,,,the tree builder hung the observation clock gates on the macro tree: observation flops clocked about 300 ps after their shift sources (hold -302.7 ps at FF after repair) and setup -65 ps from them to bist_error; the gates now move to the register tree after the tree
r3_cts_fixed,af0fc09,clock tree,-4.0,-7.1,14.9,,,,observation gates on the register tree (12 moved and 19 loadless tree buffers removed); 6169 hold buffers; then stopped for the RTL change below
r3_atpg_flat_wrapper,af0fc09,atpg,,,,,,,ATPG of the stitched placement: test coverage 94.25%; 12120 faults seen only at macro inputs because synthesis folded the XOR groups through the BIST multiplexers; the selects became modules of their own
r3_route_flat_wrapper,af0fc09,detailed route,,,,,22735,,first iteration of the router with 22735 violations (revision 1 had 19761); stopped to free memory for the next run
r3_atpg_select_modules,5cdc472,atpg,,,,,,,ATPG of the stitched placement with the select modules: test coverage 96.41% and fault coverage 94.50% of 434126 faults; 3419 patterns in 11.0 ms; no UR fault in a wrapper
r3_cts,5cdc472,clock tree,-0.5,-0.7,14.8,,,,observation gates on the register tree; scan_capture repair pass found no setup or hold miss; 5157 hold buffers
r3_grt,5cdc472,global route,-27.8,-49.2,,,,,func view before the ECO stage
r3_eco_first,5cdc472,eco,0.0,0.0,8.4,,,,"ECO stopped: worse after the reroute on slew (11 BIST select pins at 383 ps against 320), FF hold 8.4 ps; slew margin 20% and hold 13 ps set"
r3_eco_second,7731920,gds,0.0,0.0,12.4,0,0,,ECO with margins: FF hold +12.4 ps and no slew miss; sign-off hold fails on 45 shift paths into observation flops (-136 ps at SS)
r3_atpg_final_first,5cdc472,atpg,,,,,,,first final netlist: test coverage 96.52%; fault coverage 94.20% of 463234 faults; 3313 patterns in 10.67 ms
r3_eco_third,f5d8195,gds,0.0,0.0,11.8,0,0,,ECO with a scan-mode hold pass (208 buffers); sign-off at 0d03b91: SIGNOFF FAIL (28 passed) on clocks port skew (110.3 ps in scan_capture; 52.4 ps in bist) and record; slack 78 of 78; IR 1.71%; 62.34 mW
r3_atpg_final,0d03b91,atpg,,,,,,,final netlist: test coverage 96.53%; fault coverage 94.21% of 464066 faults; 3321 patterns in 10.70 ms; no UR fault in a wrapper
r3_release_first,e15c610,signoff,-117.1,-718.8,10.4,0,0,8893,"first release run of revision 3: SIGNOFF FAIL (28 passed) on slack (scan_capture setup -117.1 ps at SS on 18 observation flops from bist_active) and record; clocks pass (port skew 27.6 ps func; 23.0 bist; 27.9 scan_capture at SS); every project; view and ATPG step passed; 3 h 50 min"
r3_atpg_release_first,e15c610,atpg,,,,,,,"first release run netlist: test coverage 96.61%; fault coverage 94.31% of 466426 faults; 3449 patterns in 11.11 ms; replay 0 mismatches from zero and random start; injection 120 of 120 detected faults fail and 0 of 40 undetectable"
r3_eco_fix_first,54837bf,signoff,-43.9,-172.3,10.4,0,0,8893,"ECO of 54837bf on the first release run's routed database: scan_capture setup pass sees the observation registers (-101.7 to 0.0 ps at global route; 11 VT swaps); sign-off: SIGNOFF FAIL (28 passed); scan_capture setup -43.9 ps at SS on 7 observation flops; record"
r3_eco_fix_second,ace9ecd,signoff,-17.1,-29.9,12.4,0,0,8895,"ECO of ace9ecd on the first release run's routed database: scan-capture setup repaired to 50 ps (431 resized; 8 buffers; SLVT 1.3%); sign-off: SIGNOFF FAIL (28 passed); scan_capture setup -17.1 ps at SS on 3 observation flops of score bank 4; FF hold +12.4 ps; record"
r3_rebuild_eco_rounds,af7de6a,route,,,,,0,,"development run rebuilding the first release run's layout to its routed database; scan-capture setup before repair -101.7 ps at SS (launch late clock 501.6 ps; capture early clock 435.6 ps; reconvergence credit 6.6 ps); the second-round check ran on that database and asked for a second round; the ECO reroute was stopped to free memory for the next run"
r3_mended_route,210e476,route,0.0,0.0,4.7,0,0,,"implementation run of the mended RTL (make signoff; fresh clone; 8 threads) to the routed database in 2 h 21 min: utilization 53.39%; route 0 violations; func setup met and hold +35.1 ps SS and +4.7 ps FF before the ECO stage; scan-capture setup -79.2 ps at SS on 14 observation flops of banks 4; 1 and 5; first ECO round 145 sized and 369 added; SLVT 0.9%; after its reroute 0 violations; hold +12.3 ps FF; scan-capture -27.6 ps at SS; stopped in the second round"
r3_mended_eco_observe_first,7a2116f,eco,-4.4,-4.4,11.2,,0,,"ECO stage of 7a2116f on the mended RTL's routed database: observation clocks of banks 1; 4 and 5 four BUFx12 later; bank 0 two; banks 2 and 6 one; after the reroute func setup -4.4 ps at SS on bank 1's clock gate enable and scan-capture -39.3 ps at bank 5 observation[2] behind four hold buffers; the stage failed"
r3_mended_eco,fe29bf9,final,0.0,0.0,10.7,,0,,"ECO stage of fe29bf9 over the implementation run's build folder: round 1 observation clocks of banks 4 and 1 three BUFx12 later; bank 0 two; banks 2 and 6 one; 112 sized; 435 added; func met; hold +11.5 ps FF; scan-capture +5.0 ps on flops; the floor check read the lockup latch's 0.0 and asked for round 2; round 2 one more buffer on bank 4; 20 sized; 55 added; hold +34.9 ps SS and +10.7 ps FF; final database at 12:20"
r3_mended_signoff_first,fe29bf9,signoff,0,,10.7,,0,8956.1,"signoff run --record on the final layout of fe29bf9: SIGNOFF FAIL (28 passed); clocks: port skew in scan_capture at SS 50.9 ps at bank 0 observation[1] against 50; slack 78 of 78"
r3_mended_signoff,fe415e9,signoff,0,,10.7,,0,8956.1,"observation clock delay buffers to SLVT (11; no wire changed) on the fe29bf9 ECO database; signoff run --record: SIGNOFF PASS (29 passed); slack 78 of 78; port skew core_clk at SS 22.0 ps func; 22.9 ps bist; 45.1 ps scan_capture; hold FF +10.7 ps func; +12.7 bist; +11.9 scan_capture and scan_shift; scan-capture setup +29.5 ps at SS; IR 1.70% at 61.96 mW; wire 501,594 um; project checks passed; make views passed; ATPG not run"
