run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
001-trial-plan,2026-12-22,8c3ad91,place,0.000,0.00,-0.510,572,-,1898748,41789,street 100 um and output channel 80 um (plan numbers); street congestion
002-street-120,2026-12-22,8c3ad91,place,0.000,0.00,-0.650,6,-,1897153,41739,street and output channel 120 um; settled trial floorplan
003-grid-pitch-50,2026-12-22,8c3ad91,place,0.000,0.00,-0.650,1050,-,1897153,41739,grid pitch 50 um with full-width rail vias; drop 1.06%
003-grid-wide-50,2026-12-22,8c3ad91,place,0.000,0.00,-0.650,2424,-,1897153,41739,grid pitch 50 um with 10 and 15 um straps and full-width rail vias; drop 0.83%
003-grid-rail-vias,2026-12-22,8c3ad91,place,0.000,0.00,-0.640,2952,-,1897153,41739,grid pitch 30 um with full-width rail vias; drop 0.61%
004-scan-port-clock,2026-12-22,952bb17,place,0.000,0.00,-0.630,0,-,1897610,41692,chains start and end on core_clk flops; early sign-off constrained passes
005-synth-n8,2026-12-22,caa13ad,synth,0.026,0.00,-,-,-,1686287,34263,CONTEXT_COUNT 8; 32366 logic cells and flops without buffers and ties; slack by the layout estimate of synthesis
006-synth-n9,2026-12-22,caa13ad,synth,0.031,0.00,-,-,-,1838969,36683,CONTEXT_COUNT 9 for the count only; one more context adds 2435 logic cells and flops and a macro
007-clock-tree,2026-12-22,2ca0f89,cts,0.000,0.00,0.100,-,-,1934136,44654,hand trunk to the sink centroid; macro lead 0.24 ns at slow; skew 0.31 ns (0.48 with derates); 670 hold buffers; hold at the fast corner
008-route-layers,2026-12-22,2ca0f89,grt,0.000,0.00,0.101,0,-,1939028,45106,upper clock levels on Metal3 to Metal5 with the trunk on Metal3 and Metal4 (skew 0.56 to 0.39 ns); adjustments 0.4/0.4/0.1/0.15; 195 more hold buffers
009-routed-layout,2026-12-22,2ca0f89,route,0.000,0.00,0.038,0,0,1939077,45115,supply tap pads 12 um (20 um shorted VDD to VSS); sign-off layout checks 8 of 8 pass with setup 0.073 and hold 0.051 ns; skew 0.42 ns (0.58 with derates)
010-freeze-layout,2026-12-22,52e7ee1,signoff,0.000,0.00,0.050,0,0,1942575,44880,RTL-freeze outline 2352.96 x 1568.70 um; whole sign-off SIGNOFF PASS in all four modes (setup 0.719 ns capture slow; hold 0.050 ns fast); 1295 hold buffers; skew 0.42 ns (0.58 with derates)
011-release,2026-12-22,4d10a50,signoff,0.000,0.00,0.050,0,0,1942575,44880,make signoff from a clean clone: trunk wires at the rule's width; SIGNOFF PASS in all four modes; own checks pass (EM worst 33.3% / 37.2% in BIST; drop 0.51%; trunk 0.40 um on 83 segments; 8 chains shift); routed netlist equivalent
012-release-bars,2026-12-22,4d10a50,signoff,0.000,0.00,0.050,0,0,1942575,44880,signoff --release: SIGNOFF PASS (30 checks; die 3691088 um2 against the 3691089 goal); whole DRC deck with the extra rules: 862 rules and 0 markers in 26 min
013-hold13,2026-12-22,d536165,route,0.000,0.00,0.061,1,-,1950228,-,hold repair margin 0.13: 866 more hold buffers; worst hold moves to scan_in[1]; skew 0.563 with derates; flow's own timing; not adopted
013-lead20,2026-12-22,d536165,route,0.000,0.00,0.039,1,-,1937866,-,macro lead 0.20 ns: skew 0.473 with derates but hold at the SRAM data inputs 0.039; flow's own timing; not adopted
013-both,2026-12-22,d536165,route,0.000,0.00,0.047,1,-,1945744,-,hold margin 0.13 and macro lead 0.20: skew 0.472 with derates and hold 0.047; flow's own timing; not adopted
014-release-1.0,2026-12-22,916ce01,signoff,0.000,0.00,0.050,0,0,1942575,44880,release 1.0: make signoff from a clean clone (30.6 min) SIGNOFF PASS; signoff --release SIGNOFF PASS (30 checks); whole DRC deck 862 rules 0 markers; own checks pass; stream property catches the seed-2 arrival-filter mutant; path classes recorded
015-eco-reset-values,2026-12-23,200ab1c,eco,0.000,0.00,0.050,0,0,1942718,44906,release 1.1 ECO on 1.0's routed database: LOOP_GAINS reset 0x706060 (13 flops); 26 inverters in filler gaps; 0 removed or moved; 68 nets rerouted (60 changed and 8 by the router); frozen keeps pass; setup 0.719 (func 0.821 from 0.824); hold 0.050; whole DRC deck 0 markers
016-release-1.1,2026-12-23,48f0986,signoff,0.000,0.00,0.050,0,0,1942718,44906,release 1.1: make signoff from a clean clone (46.5 min) rebuilds 1.0 (the DEF that run 015 started from) and the ECO (the DEF of run 015); SIGNOFF PASS for both configurations with every own check; signoff --release on the ECO SIGNOFF PASS (31 checks); whole DRC deck on the ECO's GDS 862 rules 0 markers
017-power-breakdown,2026-12-23,48f0986,power,-,-,-,-,-,-,-,release 1.1 power breakdown from its sign-off power runs (workload 60.806 mW and BIST 67.253 mW): registers 41.16 mW (5554 flops clocked every cycle 31.97 mW; about 22.3 mW at clock pins); clock tree 13.13 mW; gated context flops 7.86 mW at their data pins; every-cycle flops that hold 90% or more of their values 13.5 mW; hold buffers 0.05 mW; SRAMs 1.04 mW
018-isolation,2026-12-23,52dc76d,route,0.000,0.00,-,-,0,-,38124,context write data zeroed outside each antenna's writes (3256 AND gates); sign-off power 54.810 mW from 60.806; flow setup 0.490 ns at slow
018-memory-gates,2026-12-23,bb2addf,route,0.000,0.00,0.072,-,0,-,37484,clock gates on SRAM capture FIFO output buffer collars and BIST controller (1739 flops); sign-off power 46.068 mW; SRAM power 1.042 to 0.141 mW
018-control-gates,2026-12-23,224675d,route,0.000,0.00,0.038,-,0,-,37478,clock gates on register file combiner loop engine and SNR estimator (1184 flops); sign-off power 38.854 mW; clock network 9.027 mW; trunk stage reroutes one crowded net
018-first-signoff,2026-12-23,edbc4bb,signoff,0.000,0.00,0.056,0,0,1008900,37468,make signoff SIGNOFF PASS in all four modes with every own check (setup 0.784 ns; skew 0.396 ns and 0.558 ns with derates); pin order differed from 1.1's so pins are placed at 1.1's places from f582e96
019-release-1.2,2026-12-23,1f3ca4f,signoff,0.000,0.00,0.046,0,0,998530,37468,release 1.2: make signoff from a clean clone (32.8 min) SIGNOFF PASS in all four modes with every own check (power 39.077 mW workload and 46.78 mW BIST; setup 0.599 ns; skew 0.393 ns and 0.567 ns with derates); signoff --release SIGNOFF PASS (30 checks); whole DRC deck 862 rules 0 markers; pin order and abstract geometry equal to 1.1's
020-bench-gaps,2026-12-23,21fdfb8,bench,-,-,-,-,-,-,-,new bench phases in timeout tags core_reset bist_full and short pass on 1.2 RTL (1f3ca4f) and find no fault; own SRAM model with plusarg faults: March C- reports exactly the faulty macros; mutants now caught: default 110 and seed 3 21 in the draw and seed 2 13 and 102 and seed 3 105 with the fault runs; seed 2 2 and 99 and seed 3 100 and 104 shown equivalent; regs fails on 1.2 only on ID 0x4D530208 and REVISION 0x00001300 (pending); 714106 bench cycles and 7.24 s of runs
021-rebuild-edbc4bb,2026-12-23,edbc4bb,signoff,0.000,0.00,0.056,-,-,1008939,37468,rebuild of run 018's layout on four threads: sign-off slack check gives setup 0.78441 ns and hold 0.056213 ns as run 018 did; worst path u_engine.head[1] to subcarrier_integral[9]
021-rebuild-1f3ca4f,2026-12-23,1f3ca4f,signoff,0.000,0.00,0.046,-,-,998530,37468,rebuild of run 019's layout: setup 0.59896 ns and a DEF equal to the release build's; worst path a FIFO 3 read capture flop below its macro (0.147 pF); 106 func endpoints below 0.784 ns (84 from u_engine.head[1])
021-draw2-edbc4bb,2026-12-23,edbc4bb,signoff,0.000,0.00,0.037,-,-,1009638,37468,global placement draw 2 (not a flow setting): setup 0.134 ns at the FIFO 2 collar compare; below the 0.357 ns goal
021-draw3-edbc4bb,2026-12-23,edbc4bb,signoff,0.000,0.00,0.059,-,-,1001894,37468,global placement draw 3: setup 0.509 ns at u_regs.rsp_toggle to dropped[7]
021-draw2-1f3ca4f,2026-12-23,1f3ca4f,signoff,0.000,0.00,0.001,-,-,1006965,37468,global placement draw 2: setup 0.736 ns at u_engine.head[1]; hold 0.001 ns at a FIFO write data pin
021-draw3-1f3ca4f,2026-12-23,1f3ca4f,signoff,0.000,0.00,0.064,-,-,998809,37468,global placement draw 3: setup 0.393 ns at u_engine.head[1]
021-margin75,2026-12-23,1f3ca4f,signoff,0.000,0.00,0.078,-,-,1010759,37468,repair setup margin 0.75 ns (not a flow setting): setup 0.580 ns; 11 endpoints below 0.784 ns all from u_engine.head[2]; not adopted
022-synthesis-repeat,2026-12-23,1f3ca4f,synth,0.070,0.00,-,-,-,1711942,37478,12 syntheses in separate folders at 1 to 4 threads (two side by side) give the signed-off netlist byte for byte; 4814 and 4822 context flops belong to different commits (bit 0 of held_sum_sq removed as unread at 52dc76d and 1f3ca4f and kept at bb2addf); synthesis script unchanged
023-sinks,2026-12-23,9c41bbf,route,0.000,0.00,-,-,-,-,37468,106 spare groups with their gates as sinks of the tree builder (work tree): core_clk tree 19 levels (16 without them) and 133 one-load nets; insertion 2.499 ns and skew 0.438 ns (0.634 with derates) with the spare flops unclocked to the timer; not adopted
023-leaf,2026-12-23,9c41bbf,route,0.000,0.00,-,-,-,-,37468,spare gates taken off the clock for the tree builder and joined to the nearest leaf after it (work tree): a far gate on an SRAM clock leaf gave 8 slew violations (0.98 ns at FIFO 3) and setup 0.244 ns; skew 0.551 ns (0.719 with derates)
023-leaf-buffered,2026-12-23,9c41bbf,route,0.000,0.00,-,-,-,-,37468,leaves of macros passed over and gates beyond 40 um behind a buffer of their own (work tree): setup 0.584 ns; skew 0.405 ns and 0.574 with derates with the spare flops not counted; the spare flops would arrive a gate delay after their leaves
023-timed,2026-12-23,9c41bbf,route,0.000,0.00,0.055,-,-,-,37468,spare gates joined by timing at the registers' median and spare flops counted in the clock figures (work tree): one spare flop 0.295 ns past the median; skew with derates 0.749 ns
023-window,2026-12-23,1620a99,route,0.000,0.00,0.016,-,-,-,37468,window of 0.25 ns before to 0.05 ns after the median: spare flops inside it; skew with derates 0.588 ns set by FIFO 3 collar registers and the SRAM clock lead; setup 0.662 ns
023-lead20,2026-12-23,1620a99,route,0.000,0.00,0.012,-,-,-,37468,macro lead 0.20 ns and a reg_clk flop and gate in the 9 groups at the AXI slave (work tree): skew with derates 0.576 ns; setup 0.620 ns; not adopted
023-join60,2026-12-23,f9497e0,route,0.000,0.00,-0.007,-,-,-,37468,lead 0.20 ns with direct joins up to 60 um: hold at the SRAM inputs -0.007 ns at the fast corner (3 endpoints); skew with derates 0.595 ns; not adopted
023-revision,2026-12-23,66e8447,route,0.000,0.00,0.041,-,-,-,37504,revision register RTL and the revision row; lead back at 0.25 ns (work tree): a spare flop 0.337 ns late gave 0.826 ns of skew with derates; floorplan check fails on the trunk's port buffer (246 um) and a repair inverter (216 um) beyond every group
023-best-place,2026-12-23,535fce5,route,0.000,0.00,0.049,-,-,-,37504,each spare gate keeps the best place it was timed at (work tree): spare flops inside the registers' spread; skew with derates 0.576 ns against the 0.575 ns bound; setup 0.544 ns
023-rows,2026-12-23,535fce5,route,0.000,0.00,0.041,-,-,-,37504,sites cover every row and lead 0.23 ns (work tree): 136 groups; floorplan check passes (worst 134.74 um); a far spare flop 0.49 ns early gave 0.733 ns of skew with derates; not adopted
023-spare-cells,2026-12-23,03988b1,signoff,0.000,0.00,0.054,-,0,1031534,37504,120 groups (1824 spares) covering logic and pins; lead 0.23 ns; sign-off slack and electrical pass (setup 0.516 ns capture slow; hold 0.054 ns fast); power 39.884 mW (spares 0.98 mW); core_clk skew 0.395 ns and 0.558 ns with derates; insertion 2.114 ns; placement routing antenna and drc pass; structure equiv and rtl pass; placed and routed netlists equivalent; worst spare distance 134.53 um
024-release-1.3,2026-12-23,7be8595,signoff,0.000,0.00,0.054,0,0,1031534,37494,release 1.3: make signoff from a clean clone (26.2 min) SIGNOFF PASS in all four modes with every own check (power 39.884 mW workload and 47.60 mW BIST; setup 0.516 ns capture and 0.619 ns func; skew 0.395 ns and 0.558 ns with derates; 120 spare groups within 134.53 um); signoff --release SIGNOFF PASS (30 checks); pin order and abstract geometry equal to 1.2's
025-weight-hold-bench,2026-12-23,1e3489d,bench,-,-,-,-,-,-,-,release 1.4 bench (eco/testbench.patch) on the patched RTL: hold set in the grid run checked bit for bit against the model; hold across a core reset; WEIGHT_HOLD read-back and REVISION 0x00001301 in regs; RUN-cleared phase locks at the first core edge after the write as the interface now states; eight fault patches each fail their check; mutants default 27/30 20/20 seed 2 28/30 19/20 seed 3 28/30 18/20; 810856 bench cycles and 7.39 s of runs
026-eco-weight-hold,2026-12-23,172bcaf,eco,0.000,0.00,0.054,-,0,1031534,37494,"release 1.4 ECO on 1.3's routed database (start checked by digest): 7 spares in groups 047/059/068 and revision bit 0 to its tie-high; proof before routing in two steps through the resynthesis (direct proof against the RTL undecided in five settings); route with every other net frozen: all nets free moved _0419_ and two trunk nets (24 nets), all frozen found no access to the tie-high pin, hand-drawn strap adopted: 23 nets changed all the change's own; 0 violations; worst slack through the new cells 1.168 ns setup and 0.429 ns hold"
027-release-1.4,2026-12-23,acab9dc,signoff,0.000,0.00,0.054,0,0,1031534,37494,"release 1.4: make signoff from a clean clone (44.4 min) builds 1.3's layout (routed DEF equal to run 024's by digest) and the ECO on it; SIGNOFF PASS in all four modes with frozen (0 cells added removed resized moved; 22 nets rerouted) and every own check; power 39.886 mW workload and 47.61 mW BIST; setup 0.513 ns capture and 0.616 ns func; signoff --release SIGNOFF PASS (31 checks); whole DRC deck 862 rules 0 markers; mask list: Metal1 to Metal5 and Via1 to Via4 change, no front-end layer; LEF pin order and SDC equal to 1.3's"
028-bench-1.5,2026-12-23,6327983,bench,-,-,-,-,-,-,-,release 1.5 bench: REVISION from the run list (+revision=00001500); throughput in core cycles per symbol; readmit set bit for bit free and under WEIGHT_HOLD; 12 of 12 runs pass at 7.142/6.25/9.0 ns (2190/2502/1738 ksym/s); mutants 27/30 28/30 28/30
029-baseline-main,2026-12-23,9b7f743,signoff,0.000,0.00,0.067,0,0,1021600,37492,main after the fold (8 threads): sign-off passes but for record; own clock check over (skew with derates 0.698 ns) and spare reach 186.9 um
029-base-layer-fixes,2026-12-23,18a0adf,signoff,0.000,0.00,0.030,0,0,1026460,37492,crossing hold cells at the request registers; tie blockages; reg_clk spare bound; SIGNOFF PASS (setup 0.749 ns; 40.03 mW) but own checks over: skew with derates 0.679 ns and spare reach 186.9 um
030-survey-draw1,2026-12-23,98c3a68,grt,0.000,0.00,0.100,0,-,1044367,51912,survey at 6.25 ns (cells and area without macros); worst class slack 0.092 ns (FIFO 3 SRAM read)
030-survey-draw2,2026-12-23,98c3a68,grt,0.000,0.00,0.101,1,-,1047246,52573,survey at 6.25 ns; worst 0.157 ns
030-survey-draw3,2026-12-23,98c3a68,grt,0.000,0.00,0.102,0,-,1042790,52211,survey at 6.25 ns; worst 0.157 ns
031-clock-skew,2026-12-23,b48bacf,signoff,0.000,0.00,0.061,0,0,-,37492,macro lead 0.15 ns and spare window margin 0.10 ns: skew with derates 0.509 ns; spare keep margin: 123 groups worst 134.0 um; --only power slack clocks (40.14 mW; setup 0.598 ns)
032-release-1.5-candidate,2026-12-23,a762c21,signoff,0.000,0.00,0.061,0,0,-,37492,make signoff on a clean clone (35 min) SIGNOFF PASS and every own check; superseded after design review RV5-1 to RV5-3
032-release-1.5,2026-12-24,655ae9a,signoff,0.000,0.00,0.057,0,0,1026332,37492,release 1.5: make signoff on a clean clone (34 min) SIGNOFF PASS in all four modes and every own check (setup 0.740 ns; 40.17 mW and 47.88 mW BIST; skew 0.322 ns and 0.513 ns with derates; spares 123 groups worst 133.9 um); compare-views against 1.4 equal (antenna figures of 185 of 186 pins differ); --release SIGNOFF PASS (29 checks); whole DRC deck not finished when recorded
033-hold-padding,2026-12-24,6dce306,analysis,-,-,-,-,-,-,-,hold cells of run 029 (rebuilt from 18a0adf and equal to its record) and of 1.5 (run 032 build) by the endpoints they serve at the fast corner in func: 358 to 523 delay cells (5659.7 to 8209.4 um2); SRAM inputs 225 to 317 as the macro lead at fast falls from 0.106 to 0.057 ns; reg_clk to core_clk crossings 88 to 125 (crossing step 61 to 93) as their clock difference grows 0.597 to 0.672 ns; u_regs D pins 10 to 49 with their need not reproduced; run 031 counted 515 on b48bacf
034-release-1.5-drc-deck,2026-12-24,655ae9a,signoff,0.000,0.00,0.057,0,0,1026332,37492,release 1.5 built again on a clean clone (make signoff 36 min; SIGNOFF PASS and every own check; figures equal run 032's); whole DRC deck 862 rules 0 markers (36 min); compare-views against 1.4 rebuilt from acab9dc equal (antenna figures of 185 of 186 pins differ)
036-metal-trial-1.5db,2026-12-24,d7edd67,metal-trial,-,-,-,-,0,-,-,"trial metal revision (never released): make metal-trial on release 1.5's routed database (clean clone of 655ae9a) moves revision bit 0 to its tie-high after deleting its three blockages; the strap routed alone with no violation, 2 nets changed (1 rerouted), masks Metal2 Via1 Via2 Metal3 Via3 Metal4 Via4 Metal5; floorplan check at revision 1, proof with METAL_STRAPS 8'h01, frozen (every metal layer but the strap), DRC and LVS pass (17 min)"
037-timing-140mhz,2026-12-24,3477f2e,signoff,0.000,0.00,0.058,-,-,-,-,2.0 layout timed at 140 MHz by make signoff-140mhz: 7 of 8 timing checks pass and sdc is open only on the design.json targets of 6.25 and 12.5 ns; setup 0.996 ns and hold 0.058 ns in every mode at speed; shift hold 0.058 ns; compare-views against 1.5 (655ae9a) equal (antenna figures of 184 of 186 pins differ)
035-read-capture,2026-12-24,c739bfb,grt,0.000,0.00,0.100,0,-,-,-,read capture trials cap lane walk walkb delay at global route over three draws; lane1 signed off for timing (setup 0.037 ns; reads 0.316 ns or more)
038-closure-rc4,2026-12-24,0a010cd,signoff,0.000,0.00,0.029,0,-,1101771,38858,release draw with every fix; slack clocks power electrical: setup 0.343 ns; 48.78 and 57.93 mW; skew with derates 0.673 ns
039-release-2.0,2026-12-24,0a010cd,signoff,0.000,0.00,0.029,0,0,1101771,38858,release 2.0: make signoff on a clean clone (34 min) SIGNOFF OPEN on the pending power goals; whole DRC deck 0 markers; 140 MHz timing passes; views equal to 1.5; metal trial stops on one Metal2 spacing violation
040-metal-trial-2.0,2026-12-24,23381b5,metal-trial,-,-,-,-,0,-,-,"trial metal revision (never released): make metal-trial on release 2.0's routed database (clean clone of 0a010cd); run 039's violation was the freed tie-low's new Metal2 blockage 0.035 um from frozen u_regs._0227_, and that blockage is now trimmed to keep the 0.21 um spacing; the strap routed alone with no violation, 2 nets changed (1 rerouted), masks Metal2 Via1 Via2 Metal3; floorplan check at revision 1 with the start's utilization miss carried, proof with METAL_STRAPS 8'h01, frozen, DRC and LVS pass (16.2 min)"
041-reg-clk-spares-2.0,2026-12-24,143a6a4,signoff,0.000,0.00,0.036,0,0,-,-,"reg_clk spare gates joined through inv_4 on the inverted second-level nets: spare flops 0.516 to 0.554 ns against registers 0.534 to 0.543 ns (0.611 to 0.644 at release); slack clocks power: setup 0.318 ns, hold 0.036 ns, 48.76 mW; clock check still fails on core_clk skew with derates 0.683 ns"
042-hold-trace-2.0,2026-12-24,8565823,grt,-,-,-,-,-,-,-,"make hold-trace on release 2.0 (0a010cd): the u_regs padding comes from the repair after global route; the fast corner reads the same with or without the slow corner (217 pins, every field equal); a fast-only hold pass adds 369 cells, 216 at the padded pins, against 337 and 206 with both corners; 178 of 217 cells (163 of 199 delay cells) on pins at or above the 0.1 ns margin before the repair; cause of padding above the margin not found"
043-power-recovery,2026-12-24,0a010cd,grt,0.000,0.00,-,-,-,-,-,power recovery after global route in a slow-corner session at 30% of paths: margin 0.35 ns changes nothing; 0.15 and 0.0 ns downsize about 3000 cells for 0.6 of 99.9 mW at default activity and leave 0.196 and 0.226 ns of setup; power goals stay pending
044-release-2.0,2026-12-24,13b12c1,signoff,0.000,0.00,0.036,0,0,1102070,38858,"release 2.0 cut again from main: make signoff on a clean clone (34 min) SIGNOFF OPEN on the pending power goals (48.76 and 57.91 mW); setup 0.318 ns; reg_clk spare flops within their bound and floorplan check passes; skew with derates 0.683 ns over 0.6 ns; whole DRC deck 0 markers; 140 MHz setup 1.210 ns; views equal to 1.5; metal trial passes (Metal2 Via1, 2 nets); --release fails on the goals alone"
045-hold-cascade-2.0,2026-12-24,1e5096d,grt,0.000,0.00,0.100,-,-,-,-,"make hold-cascade on the global route stage of release 2.0 (0a010cd) rebuilt up to its repair: the hold pass pads endpoints that meet the 0.1 ns margin narrowly, up to about 0.2 ns, whatever the margin (372 cells at 0.05 ns against 369 at 0.1 ns); no cascade (137 single-fix calls, one SRAM pin pushed under the margin, no u_regs pin); with nothing kept in hand the stage's repair adds 59 hold cells instead of 362 (572 against 4,661 um2, 0.10 mW less at default activity), all endpoints at the margin or above; not routed or signed off that way"
046-hold-missed-only-2.0,2026-12-24,7c56b5f,signoff,0.000,0.00,0.032,-,0,2054017,55731,"full layout with ROUTE_HOLD_MISSED_ONLY=1 (repair after global route keeps no hold slack in hand), against release 2.0 rebuilt at the same commit: 63 hold cells after global route instead of 385, padding 652 cells instead of 977 (u_regs 3 instead of 265); slack clocks power electrical drc lvs antenna routing pass: setup 0.327 ns (0.318), hold 0.032 ns fast in every mode (0.036), 48.68 / 57.83 mW (48.76 / 57.91), utilization 57.1% (57.4%); clock check still fails on core_clk skew with derates 0.680 ns; release default unchanged"
047-release-2.0,2026-12-24,e2486d4,signoff,0.000,0.00,0.032,0,0,1091350,38858,"release 2.0 cut from e2486d4 with the hold repair padding only endpoints that miss its margin: make signoff on a clean clone (33 min) SIGNOFF OPEN on the pending power goals (48.68 and 57.83 mW); setup 0.327 ns; hold 0.032 ns; 652 padding cells (3 at u_regs); utilization 57.1%; skew with derates 0.680 ns over 0.6 ns; whole DRC deck 0 markers; 140 MHz setup 1.219 ns; views equal to 1.5; metal trial passes (Metal2 Via1, 2 nets); --release fails on the goals alone"
048-power-breakdown-2.0,2026-12-24,e2486d4,power,-,-,-,-,-,-,-,"power figure repeatability and breakdown by cause on release 2.0 (run 047 build) against 1.5 (run 034) scaled by 7.142/6.25: a second build of e2486d4 gives a byte-equal DEF (also on four threads) and 48.680846829137955 / 57.82831842730232 mW, equal to run 047 to the last digit; 2.0 is 2.79 mW over 1.5 scaled, of which clock network +1.48 (trunk +0.67, free-running tree +0.73, lane gates +0.11, macro edges +0.004), repair cells +1.48, free-running register internal +0.58, logic -0.44; the extra buf_4 and buf_8 stand in the free-running tree and trunk, not on the macro edges; 170 free-running registers (602 flops, 3.19 mW) hold in most cycles, 74 (1412 flops, 12.76 mW) undecided by the activity file; FIFO port B reads in 1.5% of cycles, port A never at the workload"
049-flow-report-against-signoff,2026-12-24,e2486d4,analysis,-,-,-,-,-,-,-,"flow final report against sign-off on release 2.0 (run 047 build, e2486d4) by make timing-compare in the layout tool timer: flow 0.292 ns, sign-off SPEF 0.224 ns (scan_en free at speed in the flow constraints), func constraints 0.326 ns against sign-off 0.327 ns; the flow extraction took vias at a tenth of the kit resistance (set_layer_rc in the cut layers) and its extractor gives 4% more capacitance; the final stage now extracts with the kit vias and times each sign-off mode: func 0.278 ns, flow constraints 0.193 ns, fast hold 0.039 ns (sign-off 0.032)"
050-flush-length-proof,2026-12-24,909cc1f,formal,-,-,-,-,-,-,-,"make flush-proof (SymbiYosys, PDR) on the whole block of release 2.1: no flush of the output buffer lasts a single cycle and every flush lasts at least four (proved, 0.92 and 5.22 s); a flush of four cycles is reached (BIST hold from a one-cycle bist_en); with taken_held the record equals the release RTL's out of reset and flush (proved, 0.50 s); each check fails on its bad input (one-cycle BIST hold, RUN reset high); 70 s in all; k-induction at depth 40 undecided"
051-held-gates-proof,2026-12-24,55dc18b,equiv,-,-,-,-,-,-,-,"release 2.1 held-field gates (S2 to S7) and SRAM port gates (uncommitted change on 909cc1f) proved equal to release 2.0 (e2486d4) unit by unit with make gate-proof: netlist equal to 2.0 RTL and to 2.1 RTL from one reset clock, scan_en 0, registers free; tracking_pipeline 470 outputs (3.2 s), sram_2p_256x32 64 outputs and 308 macro pins (0.4 s); whole target about 8 s; each of three broken enables gives a difference; make bench 12 of 12 and make unit 8 of 8 pass; gates open in 2% to 17% of cycles; soft_shift left out of the S2 enable passes both benches and fails only the proof; scan mode and gate timing not checked"
052-power-recovery-2.1,2026-12-24,0af75d7,signoff,0.000,0.00,0.021,-,-,-,-,"power recovery of 2.1 trial by trial on the release draw: port gates, slew bound off the tree, held-field gates, read lag 0.35 ns, kit via resistance in the repair, trunk rule down the first chain, spare window; 48.68 to 45.17 mW, BIST 54.25 mW (t8), setup 0.380 ns, hold 0.021 ns (t11); dropped: bound on gate enables alone (reset recovery 0.030 ns), data bound 1.0 ns, 2.0's bound on the tree (47.26 mW, skew 0.620 ns), no room past the latest register (hold -0.005 ns)"
053-draws-2.1,2026-12-25,0af75d7,signoff,0.000,0.00,0.039,-,-,-,-,"placement draws 2 and 3 routed and signed off for slack: 0.397 and 0.312 ns (draw 3 short of 0.313 ns by 0.0007 ns at one BIST port A read, its lane without a delay cell), hold 0.057 and 0.039 ns; with the first cut's flow 0.402 and 0.386 ns after the scan enable split that draw 2 needed"
054-release-2.1-first-cut,2026-12-25,e7a070b,signoff,0.000,0.00,0.016,0,-,-,39117,"first cut of 2.1: SIGNOFF PASS (28 checks, 45.14 mW) but the own clock check failed on the tree's first chain without the trunk rule, a reg_clk spare flop 0.088 ns early and the skew with derates (0.776 ns); superseded by run 055"
055-release-2.1,2026-12-25,0af75d7,signoff,0.000,0.00,0.021,0,0,1113697,39117,"release 2.1 cut from 0af75d7: make signoff on a clean clone SIGNOFF PASS (28 checks), 45.17 and 54.28 mW, setup 0.380 ns, hold 0.021 ns, skew 0.581 ns and 0.774 ns with derates (own clock check fails on it alone), utilization 57.8%; whole DRC deck 0 markers; 140 MHz setup 1.272 ns; views equal to 2.0 with 184 antenna figures changed; metal trial passes (Metal2, Via1, Via2, Metal3); signoff --release SIGNOFF PASS (29 checks)"
056-draws-2.2,2026-12-25,6cf4bba,signoff,0.000,0.00,0.050,-,-,-,-,"release 2.2 netlist in four placement draws, slack, power and clocks signed off: default draw 46.25 mW and setup 0.302 ns (capture-mode reset recovery), draw 2 45.27 mW and 0.368 ns, draw 3 46.39 mW and 0.128 ns, draw 4 46.25 mW and 0.392 ns; the spread is the clock network (10.75 to 11.67 mW); draw 2 chosen"
057-draws-2.2-final,2026-12-25,45f4e87,signoff,0.000,0.00,0.030,-,-,-,-,"release 2.2 final netlist (alignment rule after design review RV22) in five placement draws, slack, power and clocks signed off: 46.03, 46.22, 46.14, 45.64 and 46.37 mW, setup 0.355, 0.238, 0.389, 0.363 and 0.402 ns, skew over all sinks 0.571 to 0.665 ns; draw 4 alone meets the power goal, the setup goal and the 0.6 ns skew and is taken"
058-release-2.2,2026-12-25,b32de04,signoff,0.000,0.00,0.030,0,0,1116623,39249,"release 2.2 cut from b32de04: make signoff on a clean clone SIGNOFF PASS (28 checks) and every own check passing with the skew with derates OPEN on its pending row, 45.64 and 54.73 mW, setup 0.363 ns, hold 0.030 ns, skew 0.595 ns and 0.782 ns with derates, utilization 57.9%; whole DRC deck 0 markers; 140 MHz setup 1.255 ns; views equal to 2.1 with 181 antenna figures changed; metal trial passes (Metal2, Via1, Via2, Metal3); signoff --release SIGNOFF PASS (29 checks), which leaves the own pending row to the project"
059-draws-2.3,2026-12-25,5a60be9,signoff,0.000,0.00,0.010,-,-,-,-,"release 2.3 netlists in placement draws: nine of 818488d (draw 7 alone passes every check, set aside with its netlist after design review RV23) and nineteen of 5a60be9, of which none meets every goal; draw 11 passes the own checks at 45.88 mW and skew 0.536 ns but misses the setup goal by 0.003 ns at one path, closed by two in-place resizes on the routed layout (new stage flow/eco_resize.tcl): setup 0.336 ns"
060-release-2.3,2026-12-25,ba67680,signoff,0.000,0.00,0.010,0,0,1115470,39426,"release 2.3 cut from ba67680: make signoff on a clean clone SIGNOFF PASS (28 checks) and every own check passing with the skew with derates OPEN on its pending row, 45.88 and 54.99 mW, setup 0.336 ns, hold 0.0095 ns, skew 0.536 ns and 0.732 ns with derates, utilization 57.9%; whole DRC deck 0 markers; 140 MHz setup 1.228 ns; views equal to 2.2 with 180 antenna figures changed; metal trial passes (Metal2, Via1, Via2, Metal3); signoff --release SIGNOFF PASS (29 checks); a first cut of 6f98b3e failed the own clock check on two trunk tapers left by the resize stage's route"
