run,record,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synth_first,synth_first.rst,synthesis,-188,,,,,6198.2,44233,estimate by synthesis; hresetn to hresp; area corrected in release 1.3: Liberty area 7681.6 less the register files 1483.4
power_grid_m6_m8,power_grid_m8.rst,floorplan,,,,,,,,grid stopped: M6 and M8 never cross
taps_under_blockage,taps_in_pin_channel.rst,detailed placement,,,,,,,,taps under the pin channel blockages
place_first,place_first.rst,detailed placement,-135.3,-265.5,-9.4,,,,46952,"hresetn to hresp; ideal clocks; area left empty in release 1.3: the layout tool's 8820 um2 counted the register files and the tap cells, and no split is on record"
place_registered_response,place_first.rst,detailed placement,16.4,0.0,-7.5,0,,,45265,"ideal clocks; worst lane[5] bank read to pair_23; area left empty in release 1.3: the layout tool's 8577 um2 counted the register files and the tap cells, and no split is on record"
phases_choice,phases_choice.rst,synthesis,,,,,,5952.5,42766,PHASES 16 kept; 12 and 20 from trial syntheses; area corrected in release 1.3: Liberty area 7435.9 less the register files 1483.4
cts_macros_on_leaves,macro_clock_buffers.rst,clock tree,15.8,0.0,10.0,,,,,macro clock pins on flop leaves; clock slew 166 ps; 3181 hold buffers
cts_macro_leaf_buffers,macro_clock_buffers.rst,clock tree,22.4,0.0,9.3,,,,,"a leaf buffer for each macro; 1880 hold buffers; area left empty in release 1.3: the layout tool's 8751 um2 counted the register files and the tap cells, and no split is on record"
route_macro_pins_off_track,macro_pins_on_tracks.rst,global route,10.9,0.0,10.1,0,,,,"DRT-0073: no access to the 2508 macro pins between M4 tracks; area left empty in release 1.3: the layout tool's 8815 um2 counted the register files and the tap cells, and no split is on record"
route_first_signoff,route_first.rst,sign-off,23.0,0.0,8.0,0,146,6860.9,48137,SIGNOFF FAIL: IR drop 9.52 %; M6.W.2 and V7.M7.EN.1 in the grid stacks; unread inputs and rst_n at clock gate enables; area corrected in release 1.3: standard cells as in the run's record; 8815 counted the register files
grid_macro_stacks_signoff,power_grid_ir.rst,sign-off,21.8,0.0,8.4,0,0,6928.9,48751,"SIGNOFF PASS; IR drop 0.99 %; hold slack at FF; area corrected in release 1.3: the sign-off's cell area, 8884 counted the register files"
signoff_clean_checkout,signoff_clean_checkout.rst,sign-off,21.8,0.0,8.4,0,0,6928.9,48751,"make signoff from a clean checkout of baea73e; SIGNOFF PASS with record; area corrected in release 1.3: the sign-off's cell area, 8884 counted the register files"
eco_swap_repair,eco_first.rst,ECO route,-53.5,-1664.3,9.1,,0,,,"updated kit; banned cells to LVT and repair; FAx1 chain of the loop filter integrator; area left empty in release 1.3: the layout tool's 8970 um2 counted the register files and the tap cells, and no split is on record"
eco_carry_fixed_input,eco_first.rst,ECO route,-31.2,-370.0,9.1,,0,,50814,carry of 161 adders rebuilt with the carry-in always direct; one round
eco_two_rounds_signoff,eco_first.rst,sign-off,11.1,0.0,12.2,,0,7130.8,51021,"SIGNOFF PASS pincer_cpr_eco on the updated kit; 0 banned instances; changed share 20.2 %; area corrected in release 1.3: the sign-off's cell area, 9086 counted the register files"
signoff_clean_checkout_eco,signoff_clean_checkout.rst,sign-off,11.1,0.0,12.2,0,0,,51021,make signoff from a clean checkout of 5f394e8; both levels SIGNOFF PASS
full3,closing_timing.rst,sign-off,21.8,0.0,8.4,0,0,6928.9,48751,"whole sign-off of the frozen layout with the die-area goal; outline fixed in the settings; final DEF d626c9ce80f4 unchanged; SIGNOFF PASS; area corrected in release 1.3: the sign-off's cell area, 8767 counted the register files"
eco2,closing_timing.rst,sign-off,11.1,0.0,12.2,0,0,7130.8,51021,"whole sign-off of the ECO layout with --release; SIGNOFF PASS; area corrected in release 1.3: the sign-off's cell area, 8969 counted the register files"
power_split,power_ir_closing.rst,sign-off,,,,,,,,standard cells 31.6 mW of 159.5; register files loaded with 7.1 mW each; worst drop 0.99% VDD at the south window banks
drc_eco_seed2-5,drc_extra_draws.rst,sign-off,,,,,0,,,four more DRC window draws on the ECO layout; all pass; about half of the die reached over five draws
rel1 frozen,release_1_0.rst,sign-off,21.8,0.0,8.4,0,0,6928.9,48751,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 17f5027; SIGNOFF PASS; DEF equal to full3; area corrected in release 1.3: the sign-off's cell area, 8767 counted the register files"
rel1 ECO,release_1_0.rst,sign-off,11.1,0.0,12.2,0,0,7130.8,51021,"same clean clone; SIGNOFF PASS under the release bars; DEF equal to eco2; hand-off check passes on both sets; area corrected in release 1.3: the sign-off's cell area, 8969 counted the register files"
explore,macro_branch_scan_order.rst,clock tree,,,,,,,,register file branches timed on release 1.0's tree before repair; trunk per pair of macros on a sized gate chosen
flow11,macro_branch_scan_order.rst,clock tree,5.6,,,,,,,gate sized before the tree: seven-level tree and the gated registers 28 ps late; 846 hold buffers at the clock tree stage
flow11b,macro_branch_scan_order.rst,routing,11.2,0.0,10.2,0,0,,46626,scan chains grouped by clock gate; ECO 1130 hold buffers and 5892 SLVT (flow's counts)
flow11c,macro_branch_scan_order.rst,routing,17.3,0.0,10.1,0,0,,46772,scan target 20 ps and setup margin 5 ps; became release 1.1's flow
full11a,release_1_1.rst,sign-off,,,,,,,,stopped in gate-level simulation: trunk buffer and net of the same name
full11,release_1_1.rst,sign-off,22.9,0.0,9.8,0,0,6771.1,46772,"make signoff --record; SIGNOFF PASS; 649 hold buffers; view check failed on the old insertion table until it was renewed; area corrected in release 1.3: the sign-off's cell area, 8610 counted the register files"
eco11,release_1_1.rst,sign-off,12.5,0.0,14.0,0,0,6974.9,48905,"same run; SIGNOFF PASS; 920 hold buffers; SLVT 6091 over release 1.0's 4764; area corrected in release 1.3: the sign-off's cell area, 8813 counted the register files"
rel11 frozen,release_1_1.rst,sign-off,22.9,0.0,9.8,0,0,6771.1,46772,"make signoff SIGNOFF_FLAGS=--release on a clean clone of eabbe37; SIGNOFF PASS; DEF equal to full11; area corrected in release 1.3: the sign-off's cell area, 8610 counted the register files"
rel11 ECO,release_1_1.rst,sign-off,12.5,0.0,14.0,0,0,6974.9,48905,"same clean clone; SIGNOFF PASS under the release bars; DEF equal to eco11; window check and abstract comparison pass; area corrected in release 1.3: the sign-off's cell area, 8813 counted the register files"
study11,grade_timing_study.rst,timing study,-40.5,-5101.5,,,,,,release 1.1's ECO layout at 0.888 ns on its own parasitics; 387 failing endpoints in every datapath unit
synth_fast_trials,fast_grade.rst,synthesis,,,,,,6695,45083,seven builds at 0.888 ns on the updated kit; LVT logic and high effort chosen under the 6798 um2 ceiling
fast1,fast_grade.rst,sign-off,,,,0,,,,first layout of the grade; frozen failed on 249 moved pins; equiv failed on a scan restitch through a shared inverter; power and ir could not run
fast2,fast_grade.rst,sign-off,,,,0,,,,pins from the released floorplan; restitch fixed; ir failed at 1.023% VDD on lane[9]'s bank
fast3,fast_grade.rst,sign-off,28.9,0.0,9.2,0,0,7021,49184,M8 half a pitch lower; ir 0.747% VDD and 0.827% VSS; only record failed (no row yet)
fast,fast_grade.rst,sign-off,33.5,0.0,9.6,0,0,7002,48917,gated branch balanced; whole sign-off with --record; SIGNOFF PASS
rel12 frozen,release_1_2.rst,sign-off,22.9,0.0,9.8,0,0,6771.1,46772,"make signoff SIGNOFF_FLAGS=--release on a clean clone of 2991d52 beside the locked files; SIGNOFF PASS; DEF equal to full11; area corrected in release 1.3: the sign-off's cell area, 8610 counted the register files"
rel12 ECO,release_1_2.rst,sign-off,12.5,0.0,14.0,0,0,6974.9,48905,"same run; SIGNOFF PASS; DEF equal to eco11; area corrected in release 1.3: the sign-off's cell area, 8813 counted the register files"
rel12 fast,release_1_2.rst,sign-off,33.5,0.0,9.6,0,0,7002,48917,same run; SIGNOFF PASS for pincer_cpr_fast; DEF equal to run fast (b5d258278c9e)
equiv13,equivalence_chain.rst,equivalence,,,,,,,,"RTL to placed, placed to clock tree, clock tree to routed and routed to ECO netlist, all three configurations at 2561842: every compare point proven; the clock tree step refused the restitch fault of fast1 (11 differences)"
rel13 frozen,release_1_3.rst,sign-off,22.9,0.0,9.8,0,0,6771.1,46772,make signoff SIGNOFF_FLAGS=--release on a clean clone of f20ef77 beside the locked files; SIGNOFF PASS; DEF equal to full11; equivalence chain proven
rel13 ECO,release_1_3.rst,sign-off,12.5,0.0,14.0,0,0,6974.9,48905,same run; SIGNOFF PASS; DEF equal to eco11; routed to ECO netlist proven
rel13 fast,release_1_3.rst,sign-off,33.5,0.0,9.6,0,0,7002,48917,same run; SIGNOFF PASS; DEF equal to run fast; release 1.0's views built from 17f5027 within the run
ci13b,release_1_3.rst,CI,,,,,,,,".ci/run with an empty home on a clean clone of 4cb61b3: every check passed in 16 min, the clock tree netlist proven and the testbench at 0.888 ns included"
ci20,release_1_3.rst,CI,,,,,,,,".ci/run with an empty home on a clean clone of 65ba750 (estimates marked in the targets tables, documents only): every check passed in 16.5 min"
eco14a,release_1_4.rst,sign-off,14.2,0.0,13.7,0,0,6972.8,48840,"first sign-off of the ECO layout with the 106-drive ban list, without --record; SIGNOFF PASS"
eco14,release_1_4.rst,sign-off,14.2,0.0,13.7,0,0,6972.8,48840,"signoff run --record of the ECO layout with the 106-drive ban list; SIGNOFF PASS; 0 banned instances (288 by the new list before); SLVT 5,786"
fast14a,release_1_4.rst,sign-off,28.3,0.0,10.3,0,0,6971.0,48785,"grade rebuilt from synthesis with the 106-drive ban list, sign-off without --record; failed only the record check (wire length 229,743 against 239,199 on record)"
fast14,release_1_4.rst,sign-off,28.3,0.0,10.3,0,0,6971.0,48785,"signoff run --record of the rebuilt grade; SIGNOFF PASS; 0 banned instances at every stage (48 before)"
rel14a,release_1_4.rst,sign-off,,,,,,,,"make signoff with --release --record on a clean clone of 1f885d1: refused by the sign-off (no record in a release run); the grade's view check failed on the old insertion table"
rel14 frozen,release_1_4.rst,sign-off,22.9,0.0,9.8,0,0,6771.1,46772,make signoff SIGNOFF_FLAGS=--release on a clean clone of 97dbf52 beside the locked files; SIGNOFF PASS; DEF equal to full11; equivalence chain proven
rel14 ECO,release_1_4.rst,sign-off,14.2,0.0,13.7,0,0,6972.8,48840,same run; SIGNOFF PASS; DEF af8c199fccac equal to eco14; routed to ECO netlist proven; ECO check refused a BUFx2 made SLVT
rel14 fast,release_1_4.rst,sign-off,28.3,0.0,10.3,0,0,6971.0,48785,same run; SIGNOFF PASS; DEF 27fe78879600 equal to fast14; abstract equal to release 1.0's
ci21,release_1_4.rst,CI,,,,,,,,".ci/run with an empty home on a clean clone of ad5d417 (release 1.4 records): every check passed in 7.5 min, the grade's synthesis and placement on the 106-drive list included"
ci22,release_1_4.rst,CI,,,,,,,,".ci/run with an empty home on a clean clone of 2f8f3c0 (documents: three release 1.4 sentences corrected): every check passed in 6.8 min"
