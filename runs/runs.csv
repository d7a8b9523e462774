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
