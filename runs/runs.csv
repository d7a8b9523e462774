run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
tso_port-first-pass-1,e51a7f0+,tso_port,signoff,37.5,0,6.3,0,0,5569.3,SIGNOFF FAIL: rtl (read_field naming) and ir (VSS 0.546%) and mutants (80%)
tso_port-first-pass-2,e51a7f0+,tso_port,signoff,25.2,0,7.5,0,0,5555.3,SIGNOFF OPEN: mutants 83% pending; M5 straps at 2.7 um and read_field under [[retimed]]
tso_port-first-pass-3,e51a7f0+,tso_port,signoff,25.2,0,7.5,0,0,5555.3,SIGNOFF OPEN: mutants 83% pending; same layout as run 2 and record passed
tso_port-first-pass-4,f32ad74+,tso_port,signoff,32.7,0,7.3,0,0,5554.3,SIGNOFF OPEN: mutants 83% pending; global route keeps a fifth of the tracks and no gcell is over
tso_port-first-pass-5,f32ad74+,tso_port,signoff,32.7,0,7.3,0,0,5554.3,SIGNOFF PASS: bench entry takes all eleven runs of the top bench and mutants 30 of 30
tso_top-first-pass-1,03c8e96+,tso_top,signoff,-7.7,-7.9,-39.0,0,,7146.6,SIGNOFF FAIL so far: slack (shift hold 563 endpoints; tx0_ready hold; rdreq_ready setup) and electrical (3 slew pins); routing and mutants pass; drc and levels not finished at record time
tso_top-first-pass-3,03c8e96+,tso_top,signoff,-12.9,,-24.7,0,0,7258,SIGNOFF FAIL: crossings (lockup latch after a synchronizer's first stage) and slack; DRC and LVS pass on the M7-M9 grid
tso_top-first-pass-4,03c8e96+,tso_top,signoff,,,-37.6,0,,7258,stopped after 17 min: shift output hold on 140 host outputs (-214 ps at SS) after the test legs were balanced at FF
tso_top-first-pass-5,03c8e96+,tso_top,signoff,22.3,0,-58.9,0,0,6980.3,SIGNOFF OPEN: slack only (txN_ready hold in both modes; scan_in[3:1] hold in shift)
tso_port-second-pass-1,0bc3465+,tso_port,signoff,,,,0,0,5679.9,SIGNOFF FAIL on record alone: the outline grew for 54% at the end (tx_ready at 540 ps)
tso_port-second-pass-2,c3600c2,tso_port,signoff,19.2,0,6.9,0,0,5582,SIGNOFF PASS with --record: tx_ready at 565 ps; utilization 54.06% routed
tso_top-q6,0bc3465+,tso_top,slack,7.0,,-23.8,0,,,slack only: root mux leaves removed; txN_ready hold -23.8 ps FF; host outputs shift hold -43 ps FF
tso_top-q10,2d5d74b,tso_top,slack,12.5,0,6.7,0,,,"slack only passes; flat timing: txN_ready setup -14.9 ps SS, shift hold -33.7 ps FF; forwarded clocks 95-114 ps early"
tso_top-q12,0798c06-,tso_top,slack,13.6,0,1.2,0,,,slack only passes; flat shift hold -5.4 ps FF; forwarded clocks within 21 ps
tso_top-q14,0798c06,tso_top,slack,15.9,0,5.3,0,,,"slack only passes; flat timing passes (func +12.3/+4.9 ps, shift hold +7.0 ps)"
tso_top-second-pass-7,0455060,tso_top,signoff,15.9,0,5.3,0,0,7187.5,SIGNOFF PASS; port_clocks failed on the register files' read clocks (46.6/53.4 ps) and CI's placed utilization on the partition (52.40%)
tso_port-second-pass-3,b04533b,tso_port,signoff,11.2,0,8.0,0,0,5553.9,SIGNOFF PASS on the final outline (10% growth): 52.70% placed and 54.32% routed
tso_top-second-pass-8,b04533b,tso_top,signoff,18.4,0,12.7,0,0,7341.3,SIGNOFF PASS (figures recorded); flat timing passes; port_clocks fails on mac1_clk against tx1_ready hold (-13.8 ps)
tso_port-frame-output-1,d28565a,tso_port,synth,,,,,,,before the two-word frame output buffer: tx_ready reaches 158 registers; 8182 registers and 25933 cells
tso_port-frame-output-2,c3a8a12,tso_port,synth,,,,,,,two-word frame output buffer: tx_ready reaches 6 registers; 8184 registers and 25919 cells
tso_top-third-t1,0bf4e8e,tso_top,slack,17.9,0,-2.6,0,,,"hold repair only at ends under the margin: 36,789 cells (61,558 before); shift hold on scan_in[16] -2.6 ps FF"
tso_port-third-t1,0bf4e8e,tso_port,slack,13.6,0,2.1,0,,,"31,569 cells (33,487 before); seven scan hops under 5 ps hold at FF"
tso_port-third-t2,-,tso_port,slack,35.5,0,8.9,0,,,"two-word frame output; tx_ready 390/0 ps; hold margin 10 ps: 32,121 cells"
tso_top-third-t2,-,tso_top,flow,-13.1,,-60.3,0,,,"crosstalk cures off: 34,855 cells; txN_ready window shut (view asks 112 ps hold at FF)"
tso_top-third-t5,bc7a2b5,tso_top,slack,16.4,0,7.1,0,,,slack passes; slew 520 ps on a test_mode net; mac3_clk 22.4 ps late at SS; flat shift hold -14.3 ps
tso_top-third-t8,8888dc6,tso_top,slack,13.1,0,7.1,0,,,"full run (slack, electrical and the rest pass); flat timing passes (+10.4/+8.3/+8.2 ps); port_clocks fails at FF on bank 7 rclk (45.4 ps early)"
tso_top-third-t12,939a225,tso_top,slack,25.3,0,7.7,0,,,"port_clocks passes at SS and FF; flat timing passes (+16.2/+8.3/+8.3 ps); 33,367 cells"
tso_port-release-1.0,e2e91bd,tso_port,signoff,11.3,0,9.2,0,0,5524.7,"SIGNOFF PASS (recorded); signoff run --release passes; 32,791 cells"
tso_top-release-1.0,e2e91bd,tso_top,signoff,25.3,0,7.7,0,0,5094.9,"SIGNOFF PASS (recorded); make checks 17 of 17; signoff run --release passes; 33,367 cells"
tso_top-eco1-dev,416c1a0,tso_top-eco1,slack,25.0,0,7.7,0,0,5102.7,"development build: ECO 1 edit 30 s, repair 1 min (14 hold buffers), final 2 min; frozen, equiv, crossings, slack, electrical and the rest of the logic and timing groups pass; the same DEF, netlist and SPEF as the release run"
tso_port-release-1.1,416c1a0,tso_port,signoff,11.3,0,9.2,0,0,5524.7,"SIGNOFF PASS (recorded); signoff run --release passes; the same layout as release 1.0"
tso_top-eco1-release-1.1,416c1a0,tso_top-eco1,signoff,25.0,0,7.7,0,0,5102.7,"SIGNOFF PASS (recorded); make checks 19 of 19; ECO 1: 67 cells added, 0 removed, 5 resized, 0 moved, 164 nets rerouted; 33,434 cells"
rebuild-release-1.1,8f725f2,tso_top-eco1,gds,,,,,,,"layout rebuild only, from a fresh clone: release 1.0 files 8 of 8 as runs/release-1.0.sha256; ECO 1 netlist and SPEF as the 1.1 hand-off; GDS equal but for their dates; no sign-off"
area-R1,8d2d949,tso_port,6_final,11.2,0,10.1,,,,"chains walked by leaf after the tree: 30,126 cells, scan-hop hold cells 2,745 -> 181"
area-R1,8d2d949,tso_top,6_final,16.6,0,8.5,,,,"chains walked by leaf: 33,687 cells, scan-hop hold cells 1,110 -> 141; port-path hold 2,517 (new partition views)"
area-T1,8d2d949+,tso_top,6_final,6.1,0,7.1,,,,"trial, not kept: top placement without timing, -595 ps after placement, 33,604 cells"
area-T2,8d2d949+,tso_port,6_final,12.9,0,10.1,,,,"trial: hold repair with the kit's delay cells: 29,570 cells"
area-T2,8d2d949+,tso_top,6_final,0.6,0,7.7,,,,"trial: delay cells for hold: 31,770 cells, port-path hold 699; rdreq_valid setup 0.6 ps"
area-T3,8d2d949+,tso_port,6_final,20.3,0,7.9,,,,"trial, not kept: slack given back for area, 30,052 cells (-74)"
area-T3,8d2d949+,tso_top,4_1_cts,-0.2,0,8.6,,,,"trial, not kept: slack given back for area, 32,844 cells at the tree, no gain; stopped"
area-T6,8d2d949+,tso_port,6_final,15.9,0,8.0,,,,"trial: scan_en bounded: 29,921 cells; clock tree +107, SRAM hold +150 from the changed placement; sign-off slack,electrical pass (16.0, 8.0)"
area-T7,8d2d949+,tso_top,6_final,10.3,0,7.6,,,,"trial: top placement without its own buffering: 30,151 cells (29,583 at the tree against 31,245)"
area-T8,8d2d949+,tso_port,6_final,3.3,0,10.1,,,,"trial, not kept: partition placement without its own buffering: 29,692 cells, setup 3.3 ps"
area-A,b7cbaa8+,tso_port,6_final,9.8,0,3.7,,,,"trial, not kept: all port nets kept from hold cells: tx_ready hold missed at the tree (-9.5 ps), 30,197 cells"
area-B,b7cbaa8+,tso_port,6_final,11.5,0,6.8,,,,"trial: only output ports' nets kept from hold cells, scan_en bounded: 30,144 cells"
area-C,993e6aa,tso_port,signoff,20.1,0,9.1,,,,"slack,electrical,power: pass, 49.907 mW; 29,567 cells (partition's scan_en as in 1.1)"
area-C,6928121,tso_top,slack,28.0,0,-1.1,,,,"slack,electrical: hold -1.1 ps in shift at FF, scan_in[17] into the first register of chain 17; 31,142 cells"
area-D,3572c75,tso_top,slack,34.5,0,1.8,,,,"slack,electrical,power: scan inputs held 20 ps, shift hold at FF 1.8 ps; 31,492 cells"
area-E,825ef34,tso_top,slack,32.0,0,8.0,,,,"slack,electrical: scan inputs held 35 ps; 31,181 cells; the release run's layout byte for byte"
tso_port-release-1.2,825ef34,tso_port,signoff,20.1,0,9.1,0,0,5267.5,"SIGNOFF PASS (recorded), goals met: 29,567 cells, 49.91 mW; signoff run --release passes (28 checks)"
tso_top-release-1.2,825ef34,tso_top,signoff,32.0,0,8.0,0,0,4919.4,"SIGNOFF FAIL on goals: 31,181 cells (27,500, pending), 282.62 mW (282.6), own 12.18 mW (11.9); make checks 17 of 19 (port_clocks mac3_clk, flat setup 1.5 ps under its floor); make handoff stopped at the top's Liberty check"
area-F,39bd95f+,tso_top,slack,27.2,0,7.5,,,4908.2,"slack,electrical,power: host outputs held 100 ps (from 115), port 3's forwarded clock aimed 20 ps early (from 30); 31,151 cells; own power 12.18 mW; port_clocks passes (mac3_clk -0.6 ps SS, -10.4 FF); flat setup 5.5 ps (tx3_data[116], under the floor), rdreq_data[28] 1.5 -> 11.6"
area-G,39bd95f+,tso_top,slack,29.3,0,8.2,,,4863.7,"slack,electrical,power: as area-F, and the flow repairs the frame outputs 15 ps and the host outputs 10 ps further; 30,588 cells; own power 12.11 mW; flat setup 15.1, hold 8.7 ps; port_clocks fails: u_rob.g_bank[1] read clock 56.3 ps after the core registers' mean at SS (limit 42.65)"
area-H,39bd95f+,tso_top,slack,28.7,0,9.6,,,,"slack,electrical,power: as area-G, and the register files' read clocks aimed at the core registers' mean (from 15 ps after); 30,506 cells; flat setup 15.2, hold 9.3 ps; port_clocks passes (latest port register 29.5 ps after the mean, limit 42.65); own power 12.08 mW (82.895 without the partitions)"
area-I,39bd95f+,tso_top,cts,,,,,,,"as area-G with the read clocks aimed 5 ps after the mean: port_clocks passes by 0.7 ps (latest port register 42.0 ps after the mean)"
area-J,edc7dd3+,tso_top,cts,,,,,,,"as area-H with the tree's leaves driven by BUFx8 (-sink_clustering_buffer): core tree 555 -> 477 buffers, fabric tree 145 -> 184; not kept"
area-K,bbea70e+,tso_top,slack,25.0,0,8.3,,,,"slack,electrical,power: as area-H with the top's global placement buffering on its own again (keep_resize_below_overflow dropped); 30,490 cells; core tree 430 buffers at the tree stage (555 in area-H), leaves a median of 42 registers; own power 11.89 mW (82.711 without the partitions); flat setup 19.7, hold 8.8 ps; port_clocks passes (latest port register 24.1 ps after the mean)"
tso_port-release-1.2b,20603cb,tso_port,signoff,20.1,0,9.1,0,0,5267.5,"second release run: SIGNOFF PASS (recorded), the first run's layout byte for byte; signoff run --release passes (28 checks)"
tso_top-release-1.2b,20603cb,tso_top,signoff,25.0,0,8.3,0,0,4823.6,"second release run: SIGNOFF OPEN on placed_cells alone (30,490, pending); 282.34 mW, own 11.89 mW met; make checks 19 of 19; make handoff written, sums equal; --release run killed by the out-of-memory killer, not rerun"
wclk-A,d29d462+,tso_top,cts,-30.4,-414.4,5.9,,,4794.2,"write clocks on their own branch, lead 85 ps, without the crosstalk estimate: 5 delay buffers ahead of the fabric tree, no hold cell at the write pins; 30,380 cells; stopped at global route on the fabric port window (40.8 ps over 40)"
wclk-B,d29d462+,tso_top,cts,-35.6,-370.6,6.5,,,4845.1,"as wclk-A with sink clusters of 8 (trial setting, not kept): 5 delay buffers, 6 hold cells at the write pins; 31,128 cells"
wclk-C,d29d462,tso_top,slack,-186.9,,14.0,,,5529.8,"write clocks on their own branch, lead 110 ps, under the crosstalk estimate: 4 delay buffers; 713 hold cells at the write pins for the estimate's 127.6 ps hold at FF; setup/func/SS -186.9 ps at cpl_data[55], output_setup -39.3 ps; electrical passes; 38,428 cells"
wclk-D,d29d462,tso_top,route,-290.9,-392151.8,1.9,,,5535.1,"as wclk-C with BUFx4 and BUFx8 alone in the fabric and core trees (trial setting, not kept): 5 delay buffers, 622 hold cells at the write pins; flow figures under the estimate; 38,178 cells"
wclk-E,8f8f8d5,tso_top,slack,-165.7,,14.4,,,5530.2,"as wclk-C with the lead at 85 ps: 1 delay buffer ahead of the fabric tree; 889 hold cells at the write pins; setup/func/SS -165.7 ps at cpl_data[46], output_setup -30.1 ps; electrical passes; 38,564 cells"
xtalk-xa,0581e3f+,tso_port,final,-46.9,,10.3,,,,"estimate from placement, cures off, hold margin 10 ps: 35,192 cells; estimate setup -46.9 / hold 10.3 ps, flow -15.8 / 16.3"
xtalk-xb,0581e3f+,tso_port,final,-8.5,,-19.5,,,,"as xa with the cures by the aim: 34,687 cells; flow 15.1 / -2.1"
xtalk-xc,0581e3f+,tso_port,final,-15.9,,4.6,,,,"as xa, hold margin 5 ps: 34,575 cells"
xtalk-xd,0581e3f+,tso_port,final,18.8,,-29.2,,,,"as xb, hold margin 5 ps: 33,015 cells; tx_ready registers miss hold (flow -12.5 ps); wide_late_nets gave the same layout"
xtalk-xg,0581e3f+,tso_port,final,-22.9,,3.9,,,,"as xd, routed hold repair may take setup: 33,031 cells; tx_ready registers miss setup"
xtalk-xh,0581e3f+,tso_port,final,-6.6,,-23.9,,,,"as xg with LVT clock gates (not kept): 33,569 cells"
xtalk-xl,0581e3f+,tso_port,final,-3.6,,4.4,,,,"as xg with the tx_ready registers tapped higher: 33,411 cells"
xtalk-xm,0581e3f+,tso_port,final,-13.6,,3.0,,,,"as xl, hold margin 3 ps, the tool's tree and clock-power parts off: 33,113 cells"
xtalk-xn,0581e3f+,tso_port,final,-0.6,,2.7,,,,"as xl, hold margin 3 ps, tree built without the estimate: 33,551 cells; sign-off slack +27.9 / +8.3 ps, 50.06 mW"
xtalk-xq,0581e3f+,tso_port,final,-8.0,,-6.0,,,,"as xn with placement without the estimate: 34,162 cells (412 tree buffers against 651)"
xtalk-dev2,25fe012,tso_port,final,-10.3,,-1.6,,,,"as xn with the spares: 33,140 cells"
xtalk-w3,2738678,tso_port,final,17.8,,3.0,,,,"tx_ready held to the mean arrival: 34,716 cells; estimate met on both sides and modes; sign-off slack +40.4 / +8.9 ps, 49.86 mW (recording run)"
xtalk-ya,0581e3f+,tso_top,final,-368.5,,-3.7,,,,"top from placement against the estimate, cures off (flow stage figures under the estimate): 40,849 cells"
xtalk-yb,0581e3f+,tso_top,final,-199.8,,5.7,,,,"as ya with the cures by the aim: 40,637 cells; flow setup -84.3 ps at the register files' write data"
xtalk-yc,0581e3f+,tso_top,final,-458.5,,-79.5,,,,"without the estimate but cures on, hold repaired against it after routing: 36,016 cells; 3,541 hold buffers taken back twice"
xtalk-yd,0581e3f+,tso_top,final,,,,,,,"as yc with the cures off: 30,990 cells; the estimate's hold repair took 4,600 buffers to -7.9 ps and was taken back"
wclk-w4,2738678+,tso_top,slack,13.1,,8.7,,,,"write-clock branch at a 55 ps lead on this release's flow: 30,866 cells, 925 hold cells (1,518 with the taps); flat shift hold at FF -6.9 ps (host outputs); port_clocks passes"
wclk-w7,f6b06e7,tso_top,final,20.5,,4.0,,,,"lead 50 ps, fabric shift leg 32 ps: 30,776 cells, 907 hold cells; flat timing passes (+25.0 / +9.0 ps); port_clocks passes (flow figures)"
tso_port-release-1.3,dd627af,tso_port,signoff,40.4,0,8.9,0,0,5683.7,"release run, --release: SIGNOFF FAIL on the open cell goal alone (34,716 routed cells, pending); crosstalk estimate +17.8 / +3.0 ps; 49.86 mW; the layout of trial w3 byte for byte"
tso_top-release-1.3,dd627af,tso_top,signoff,32.0,0,8.7,0,0,4886.4,"release run, --release: SIGNOFF FAIL on levels and record (the partition's run had not ended, so the partitions' power and current were left out); 27 checks passed, DRC and LVS among them; 30,776 cells; own power 11.93 mW; estimate -552.4 ps; make checks 21 of 22 (check-coupling fails)"
tso_port-release-1.4,eadfbb2,tso_port,signoff,11.1,0,8.4,0,0,5624.7,"--record: SIGNOFF OPEN on the open cell goal alone (33,448 routed cells, pending); crosstalk estimate -14.4 / +2.4 ps (u_txout.ends_kept); 49.87 mW"
top-1.4-1,eadfbb2,tso_top,signoff,,,,,,,"scan output nets kept from repair at the top too: electrical failed (chain 18's output net 406 ps of slew at SS); stopped"
top-1.4-2,8c28eb1,tso_top,slack,13.7,,6.1,,,,"chain output nets open to repair: 31,290 cells; port_clocks failed at FF (MAC tx0_ready hold -3.8 ps), flat hold at FF 4.8 ps"
top-1.4-3,8c28eb1+,tso_top,final,-22.2,,7.0,,,,"txN_ready held 12 ps in the flow's repair: HB3 delay cell on tx0_ready (86.7 ps at SS); not signed off"
top-1.4-4,8c28eb1+,tso_top,slack,-0.4,,6.3,,,,"held 8 ps: a delay cell again; sign-off setup -0.4 ps on tx0_ready; port_clocks passes; flat setup at SS 8.3 ps"
tso_top-release-1.4,8a93095,tso_top,signoff,26.1,0,7.7,0,0,4962.8,"--record: SIGNOFF OPEN on levels alone (the partition's run is OPEN); 28 checks passed, DRC and LVS among them; 31,380 cells; 282.0 mW, own 11.68 mW; flat +15.4 / +8.3 ps; make checks 22 of 23 (check-coupling fails)"
tso_port-1.5-1,4f3ef9f,tso_port,signoff,10.2,0,8.2,0,0,5657.6,"SIGNOFF FAIL on electrical alone: test_mode's repeaters and clock gate test enables at 338 ps of slew at SS (limit 320); 33,854 routed cells"
top-1.5-1,4f3ef9f,tso_top,slack,12.9,,6.7,,,,"check-port-clocks failed: bank 7's read clock 90.5 ps before the core registers' mean at SS, its root tap's wire buffered on the global routes; flat shift hold at FF 2.9 ps"
top-1.5-2,fdeea72+,tso_top,final,10.6,,6.7,,,,"read clocks aligned again on the global routes (partition 1): port clocks pass; flat shift hold at FF 2.9 ps on rdreq_data[45]; not signed off"
tso_port-1.5-2,55bf530+,tso_port,final,-1.7,,3.2,,,,"test_mode's net repaired at global routing: 34,227 cells (about 400 more hold cells there); flow figures with the crosstalk estimate; not signed off"
tso_port-1.5-3,55bf530,tso_port,slack,13.1,,8.2,,,,"test_mode's net repaired after the routed timing repair: 33,859 cells; slack and electrical pass"
top-1.5-3,fdeea72,tso_top,final,4.2,,8.2,,,,"on partition 3: flat timing passes; check-port-clocks failed on tx3_ready setup at SS (-1.5 ps, mac3_clk 12.4 ps late); not signed off"
tso_port-release-1.5,7f3faa0,tso_port,signoff,13.1,0,8.2,0,0,5658.1,"--record: SIGNOFF OPEN on the open cell goal alone (33,859 routed cells, pending); crosstalk estimate -9.9 / +3.3 ps (u_txout.ends_kept); 50.03 mW"
tso_top-release-1.5,7f3faa0,tso_top,signoff,18.1,0,8.0,0,0,4936.3,"--record: SIGNOFF OPEN on levels alone (the partition's run is OPEN); 28 checks passed, DRC and LVS among them; 31,453 cells; 283.3 mW, own 12.34 mW; flat +10.7 / +8.3 ps; make checks 22 of 23 (check-coupling fails)"
