run,date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
synth-slice-1,2026-12-22,slice,synthesis,08f47d8,36.7,0,,,,26310,8310.0,first synthesis; LANES 4; RTL of the working tree; slack by ideal clocks; clock tree counted at the ports
synth-slice-lanes2-1,2026-12-22,slice,synthesis,08f47d8,,,,,,15544,6636.8,LANES 2 from a copy of the package; trial only
synth-slice-lanes3-1,2026-12-22,slice,synthesis,08f47d8,,,,,,21061,7477.8,LANES 3 from a copy of the package; trial only
early-slice-0,2026-12-22,slice,early,08f47d8,,,,,,26310,,FAIL sdc: the configuration gave no port budgets and clk had no driving cell
synth-alc-1,2026-12-22,alc,synthesis,08f47d8,-92.8,-5309.5,,,,8055,2489.1,first synthesis; pair input paths counted from the clock source and built 93 ps short of the budget
synth-alc-2,2026-12-22,alc,synthesis,08f47d8,23.0,0,,,,8195,2508.3,no clock-tree credit at the ports
synth-slice-2,2026-12-22,slice,synthesis,08f47d8,33.1,0,,,,26307,8309.8,no clock-tree credit at the ports
synth-kelowna-1,2026-12-22,kelowna,synthesis,08f47d8,264.0,0,,,,4848,812.0,partitions as black boxes
early-kelowna-0,2026-12-22,kelowna,early,08f47d8,,,,,,4848,,ERROR: the timer could not read a bus pattern with a wildcard index in the scan port list
synth-slice-3,2026-12-22,slice,synthesis,08f47d8,27.6,0,,,,26311,8310.1,high effort; 5% extra late cell derate in synthesis only; SLVT 0.4%
synth-alc-3,2026-12-22,alc,synthesis,08f47d8,10.4,0,,,,8226,2503.1,high effort; 5% extra late cell derate in synthesis only; SLVT 8.2%
synth-kelowna-2,2026-12-22,kelowna,synthesis,08f47d8,238.5,0,,,,4851,812.5,high effort; 5% extra late cell derate; partitions as black boxes; SLVT 0%
synth-slice-lanes2-2,2026-12-22,slice,synthesis,08f47d8,16.5,0,,,,15543,6637.1,LANES 2 trial with the settings of synth-slice-3
synth-slice-lanes3-2,2026-12-22,slice,synthesis,08f47d8,9.7,0,,,,21012,7477.0,LANES 3 trial with the settings of synth-slice-3
early-slice-1,2026-12-22,slice,early,08f47d8,,,,,,26311,,constraints on synth-slice-3: lock sdc constrained exceptions pass
early-alc-1,2026-12-22,alc,early,08f47d8,,,,,,8226,,constraints on synth-alc-3: lock sdc constrained exceptions pass
early-kelowna-1,2026-12-22,kelowna,early,08f47d8,,,,,,4851,,constraints on synth-kelowna-2 with a stand-in design description: lock sdc constrained exceptions pass; alc without Liberty
early-kelowna-2,2026-12-22,kelowna,early,08f47d8,,,,,,4851,,FAIL exceptions: with the allocator's timing view the bound through u_alc/rac_ack and rac_rdata matched no path
early-kelowna-3,2026-12-22,kelowna,early,08f47d8,,,,,,4851,,FAIL constrained: the bound from those pins dropped the launch clock and left clk to clk_reg unbounded
synth-alc-4,2026-12-22,alc,synthesis,08f47d8,7.0,0,,,,8157,2504.4,scan budget 413 ps; SLVT 8.6%
synth-kelowna-3,2026-12-22,kelowna,synthesis,08f47d8,238.5,0,,,,4851,812.5,clock-to-clock bound on the acknowledge side
early-slice-2,2026-12-22,slice,early,08f47d8,,,,,,26311,,PASS lock sdc constrained exceptions; scan budget 613 ps
early-alc-2,2026-12-22,alc,early,08f47d8,,,,,,8157,,PASS lock sdc constrained exceptions; scan budget 413 ps
early-kelowna-4,2026-12-22,kelowna,early,08f47d8,,,,,,4851,,PASS lock sdc constrained exceptions with the partitions' placed views and again without them; stand-in design description
crossings-alc-1,2026-12-22,alc,crossings,08f47d8,,,,,,8157,,PASS on the synthesized netlist: rac_req synchronizer and 55 qualified paths
crossings-kelowna-1,2026-12-22,kelowna,crossings,08f47d8,,,,,,4851,,FAIL shift: 58 register-port paths between clk and clk_reg had no entry for the shift mode
crossings-kelowna-2,2026-12-22,kelowna,crossings,08f47d8,,,,,,4851,,PASS with a shift-mode entry; netlist linked with the partitions' placed views
pnr-slice-1,2026-12-22,slice,placement,08f47d8,75.6,0,-6.9,0,,33135,9379.1,outline of the plan 210.816 x 126.36; trial utilization 36.4% against 56%; area is cells taps and macros; hold at SS with ideal clocks
pnr-alc-1,2026-12-22,alc,placement,08f47d8,27.3,0,-4.7,0,,,,outline 100.224 x 100.44; trial utilization 27.9% against 62%
pnr-slice-2,2026-12-22,slice,placement,08f47d8,35.9,0,-7.8,0,,,,outline 174.528 x 100.44 from the trial's area; trial 55.3% without shift-path hold; global route 675 edges over adjusted capacity all with free tracks
pnr-slice-3,2026-12-22,slice,placement,e18b17d,15.7,0,-7.9,0,,32214,9333.6,outline 174.528 x 101.52 (376 rows); scan pins at the ends of each lane's quarter; trial 54.5 to 54.8% with shift-path hold; worst path debug word select
pnr-alc-2,2026-12-22,alc,placement,e18b17d,48.4,0,-8.1,0,,8618,2716.8,outline 44.928 x 101.52; trial 60.8% with shift-path hold and +3.6 ps after the trial's tree; worst path seq_pair group through base addition
pnr-kelowna-1,2026-12-22,kelowna,placement,da2b2d5,-123.0,-521.1,19.3,1220,,17138,1958.6,strip 44 rows (11.88 um) and band 28 rows; die 729.216 x 223.56; first global route overflows the strip and leads strip wires down the channel and along the band; misses are scan ports of slices 2 and 3; area is the top's cells without taps
pnr-kelowna-2,2026-12-22,kelowna,placement,da2b2d5,-124.9,-423.1,19.4,491,,17112,1954.0,strip 52 rows and band 20 rows; same die; 26 strip gcells still over
pnr-kelowna-3,2026-12-22,kelowna,placement,da2b2d5,-128.0,-428.4,19.5,216,,17098,1952.7,strip 60 rows and band 28 rows; die 4.32 um taller; first global route setup -177.0 from station 1 to site 3
pnr-kelowna-4,2026-12-22,kelowna,placement,da2b2d5,-126.1,-484.6,19.4,151,,17106,1951.9,placement of record; strip 56 rows (15.12 um) and band 16 rows; die 729.216 x 223.56; 12 scan ports of slices 2 and 3 miss; first global route setup -246.2 from site 3's debug word and station 1 to site 3
early-kelowna-5,2026-12-22,kelowna,early,da2b2d5,,,,,,17106,,PARTIAL on pnr-kelowna-4 placed.def: lock placement exceptions constrained sdc pass
route-slice-1,2026-12-22,slice,route,2b2f97c,10.5,0,10.0,42,5427,,,working tree; pins widened by one pitch break the M3 and M5 width tables and RECTONLY; global route at 25% reserve
route-slice-2,2026-12-22,slice,route,2b2f97c,0.7,0,10.0,83,1382,,,pins of least width; M4 patches at the register-file pins run into their supply rails; global route at 25% reserve
route-slice-3,2026-12-22,slice,route,2b2f97c,0.7,0,10.0,83,28,,,M5 blocked over the memories' pin edges; 21 markers between memories 0.010 um apart and 7 at upper pins in the blocked strips
route-slice-4,2026-12-22,slice,route,1a90ef0,1.6,0,10.0,48,0,,,second memory of a pair moved left onto the site grid; upper pins clear of the strips; 48 edges one track into the 25% reserve
grt-slice-5,2026-12-22,slice,route_global,1a90ef0,2.4,0,10.1,0,,,,no rows in the pin channels and a 15% reserve; 21 edges into the reserve at 25%
final-alc-1,2026-12-22,alc,final,1a90ef0,17.4,0,-1.6,0,0,,,hold repaired under the shift constraints and setup in the functional mode after it; shift hold at FF -1.6 ps on rac_addr
final-alc-2,2026-12-22,alc,final,1a90ef0,28.6,0,8.1,0,0,,,both modes at both corners in every repair session
signoff-alc-1,2026-12-22,alc,signoff,1a90ef0,30.9,0,7.8,0,0,7931,,FAIL bench coverage mutants gatesim power ir (no model for the slices' memory) structure (scan_out driven twice; 25 unread rac_wdata) electrical (150 ports without buffer) record
final-alc-3,2026-12-22,alc,final,e7efed0,13.0,0,9.9,0,0,9748,2831.6,port buffers; dead scan_out drivers removed; 10% reserve; utilization 62.1%
final-slice-6,2026-12-22,slice,final,e7efed0,7.2,0,7.7,1,0,41673,10366.1,new RTL (5252 flops); port buffers; 10% reserve with 1 edge into it; utilization 58.5%
signoff-alc-2,2026-12-22,alc,signoff,e7efed0,12.9,0,9.9,0,0,7934,2831.6,FAIL structure:unread_input (RTL: rac_wdata[0] and [31:8]) and record (no row yet); all else passes; layout rebuilt identically while the run read it
synth-kelowna-4,2026-12-22,kelowna,synthesis,b6cafd8,238.3,0,,,,5009,821.6,debug words ORed in a chain from site 3 to the mouth; kept links give one OR2 per site and bit; partitions as black boxes
pnr-kelowna-5,2026-12-22,kelowna,placement,b6cafd8,27.4,0,6.6,0,,16743,1931.4,strip 44 rows (11.88 um) and band 28 rows; mouth left of the notch edge; strip nets on M4-M6; 64 scan pipeline flops; routed partition views; first global route without overflow; worst path seq_pair to u_alc
pnr-kelowna-6,2026-12-22,kelowna,route_global,b6cafd8,-83.0,-5033.4,6.0,12,,22466,2577.8,wire-padded trunk and branches; partition pins 407.3-426.1 ps at SS and 292.9-314.6 at FF on global routes; register groups balanced to the partitions' views; 5478 hold buffers; setup misses only the pair input
pnr-kelowna-7,2026-12-22,kelowna,route,b6cafd8,,,,,,22466,,FAIL DRT-0073: 4810 pins of the mirrored slices have no access point; the routed slice abstract has 0.024 um pins half a pitch off the top's M3 and M5 tracks
early-kelowna-6,2026-12-22,kelowna,early,b6cafd8,,,,,,16743,,PARTIAL on pnr-kelowna-5 placed.def: lock placement exceptions constrained sdc pass; routed partition views
pnr-kelowna-8,2026-12-22,kelowna,route,c053c03,-90.9,-5943.1,10.0,19,20498,21979,,FAIL 20498 violations; no DRT-0073 and every M3 and M5 pin of all four slices holds a top track; slices 1 and 3 0.018 um left of the 1.728 um grid; timing on global routes (extraction refuses the shorts); the slices' abstract obstructions cover their own pins on M1 to M6 and give the same 1024 M3 and 1026 M5 shorts at each slice
signoff-slice-1,2026-12-22,slice,signoff,e7efed0,18.6,0,2.2,1,0,29055,10366.1,FAIL ir (VDD 1.28% and VSS 1.22% at the memory centres) mutants structure (unread inputs); all timing layout and decks pass
final-slice-7,2026-12-22,slice,final,1daecad,22.7,0,7.7,0,0,,,M5 straps of the memories' own at 2.16 um
signoff-slice-2,2026-12-22,slice,signoff,1daecad,28.1,0,5.4,0,0,29055,,FAIL ir (VSS 1.18% in the buffer row below the memories); mutants and structure open
final-slice-8,2026-12-22,slice,final,b6cafd8,36.8,0,5.7,1,0,41899,10362.2,core M5 straps at 2.7 um
signoff-slice-3,2026-12-22,slice,signoff,b6cafd8,36.4,0,2.1,1,0,29055,10362.2,FAIL electrical (hold buffer slew 0.567 ns at SS against 0.32) bench and mutants (test cases of the working tree did not fit the bench); ir passes
final-slice-9,2026-12-22,slice,final,828cfde,35.3,0,6.3,0,0,42419,10405.7,limits repaired again after each hold repair
final-alc-4,2026-12-22,alc,final,828cfde,13.3,0,10.1,0,0,9780,2841.7,limits repaired again after each hold repair
signoff-slice-4,2026-12-22,slice,signoff,828cfde,38.2,0,1.5,0,0,29055,10405.7,OPEN mutants structure; ir 0.50% VDD 0.58% VSS; power 193.8 mW
final-slice-10,2026-12-22,slice,final,4824d1e,25.0,0,8.6,0,0,41951,10369.7,M5 tracks at a 15 nm offset for the mirrored copies
final-alc-5,2026-12-22,alc,final,4824d1e,16.6,0,9.3,0,0,9663,2822.8,M5 tracks at a 15 nm offset
pnr-kelowna-9,2026-12-22,kelowna,route,4824d1e,-97.0,-6487.9,-57.5,9,127,,,FAIL 127 M4 spacing faults; abstract obstructions cut back to the outlines; pair-port pins 48 nm short of the notch edge where the obstruction counts as wide metal and needs 72 nm; partitions rebuilt with M5 tracks at 15 nm; timing on global routes
pnr-kelowna-10,2026-12-22,kelowna,final,4824d1e,-79.4,-4983.5,-48.0,10,0,21155,2437.8,route closes; pair-port pins 72 nm short of the notch edge; timing extracted; hold repair stops at its buffer limit (RSZ-0508); 44 findings: setup and hold slack and 39 slew limits
early-kelowna-7,2026-12-22,kelowna,early,4824d1e,,,,,,16745,,PARTIAL on pnr-kelowna-10 placed.def: lock placement exceptions constrained sdc pass
signoff-slice-5,2026-12-22,slice,signoff,4824d1e,24.5,0,6.8,0,0,29055,10369.7,OPEN mutants structure; 376 rows at 58.5%
signoff-alc-3,2026-12-22,alc,signoff,4824d1e,20.5,0,8.2,0,0,7934,2822.8,OPEN structure (unread rac_wdata); ir 0.70% VDD; power 13.9 mW; mutants pass
final-slice-11,2026-12-22,slice,final,4824d1e,22.5,0,7.7,3,0,41638,10375.2,not landed in this submission: outline sized again to 400 rows (108.0 um) from the routed area; utilization 55.0%
signoff-slice-6,2026-12-22,slice,signoff,4824d1e,23.8,0,8.2,3,0,29055,10375.2,not landed (400-row outline): OPEN mutants structure; ir 0.55% VDD 0.70% VSS; power 193.6 mW
final-slice-12,2026-12-22,slice,final,0dab594,22.5,0,7.7,3,0,41638,10375.2,400-row outline rebuilt on a new machine; same figures as final-slice-11
final-alc-6,2026-12-22,alc,final,c0467f1,21.5,0,8.8,0,0,9765,2818.5,three buffers ahead of the tree root add 74.3 ps of clock delay
pnr-kelowna-11,2026-12-22,kelowna,final,95f5c54,-17.2,-285.4,-13.9,14,0,27826,3007.1,partitions of final-slice-12 and final-alc-6; delay cells for hold (10963 added); notch gap blocked; 14 findings: setup and hold on the pair input into the allocator and 9 slew limits
final-slice-13,2026-12-22,slice,final,1116f65,11.2,0,6.9,3,0,42620,10468.0,port budgets version 2: result inputs keep 25 ps of hold inside; utilization 55.5%
final-alc-7,2026-12-22,alc,final,1116f65,21.5,0,8.8,0,0,9765,2818.5,same as final-alc-6; a trial with the pair input's minimum at -40 ps reached 63.2% and was not kept
pnr-kelowna-12,2026-12-22,kelowna,final,1116f65,-9.8,-224.1,-22.6,5,0,21388,2580.1,a buffer beside each partition clock pin; 4673 hold cells; 19 findings: setup and hold on the pair input and 14 slew limits
flat-timing-1,2026-12-22,kelowna,flat,82f456e,18.4,,-42.4,,,,,layouts of pnr-kelowna-11; hold -39.0 at FF on the pair input; partition clock pins 30.9 ps apart at SS; port registers within 11.6 ps
flat-timing-2,2026-12-22,kelowna,flat,1116f65,-3.5,,-35.3,,,,,layouts of pnr-kelowna-12; setup on the top's constant-load input registers; hold -34.1 at FF on the pair input; partition clock pins 27.2 ps apart at SS; port registers within 11.3 ps
signoff-slice-7,2026-12-22,slice,signoff,d981d4b,11.8,0,8.8,3,0,29055,10468.0,OPEN mutants (2 of 4 control; listed); make signoff; power 194.2 mW
signoff-alc-4,2026-12-22,alc,signoff,d981d4b,27.8,0,9.6,0,0,7934,2818.5,PASS; make signoff; power 14.0 mW
signoff-kelowna-1,2026-12-22,kelowna,signoff,d981d4b,-12.0,,-33.3,5,0,,2580.1,stopped before its verdict after drc had started: FAIL equiv lvs electrical rtl ir and placement (tool error); slack open; the GDS was rewritten during the run to put the mirrored slices in place
flat-timing-3,2026-12-23,kelowna,flat,6ba7a31,-3.5,,-35.3,,,,,make flat-timing on the extraction of the whole sign-off runs (signoff-slice-7; signoff-alc-4; signoff-kelowna-2) of the layouts of pnr-kelowna-12: the figures of flat-timing-2
signoff-kelowna-2,2026-12-23,kelowna,signoff,6ba7a31,-12.0,,-33.3,5,0,5004,2580.1,FAIL drc (180 markers in 3 supply-grid rules on 336 windows) and levels (partition GDS streamed again after their runs); open: equiv rtl placement ir slack electrical; lvs passes; power 22.1 mW
signoff-slice-8,2026-12-23,slice,signoff,f3b640e,11.8,0,8.8,3,0,29055,10468.0,OPEN mutants (2 of 4 control; listed); on the GDS that the top reads; power 194.2 mW
signoff-alc-5,2026-12-23,alc,signoff,f3b640e,27.8,0,9.6,0,0,7934,2818.5,PASS; on the GDS that the top reads; power 14.0 mW
pnr-kelowna-13,2026-12-23,kelowna,final,1a81463,0.1,,-30.9,19,0,,,stacks from M6 to M9 at every crossing (M8 offset 3.0; V6 0.34 um across; one column); 41 slew findings
pnr-kelowna-14,2026-12-23,kelowna,final,e266bd3,-51.8,,-16.7,,0,,,scan pipeline in the RTL; first ECO stage (uncommitted); hold repair padded the pair input
pnr-kelowna-15,2026-12-23,kelowna,final,e266bd3,-50.1,,-29.3,,0,,,hold repair kept off the pair input's nets but resized its port buffers (uncommitted)
pnr-kelowna-16,2026-12-23,kelowna,final,7c7f89c,-18.3,-134.2,-30.6,7,0,,,pair input's nets and port buffers kept from hold repair; ECO stage; 1 slew pin
pnr-kelowna-17,2026-12-23,kelowna,route_global,7c7f89c,,,,32,,,,M5 straps every 5.4 um (uncommitted): global route stopped at 32 gcell edges over capacity at the notch corner; taken out
pnr-kelowna-18,2026-12-23,kelowna,final,6d34ded,-16.6,-110.9,-30.1,7,0,21776,2448.1,ECO runs eco-1 to eco-4 on one routed layout; eco-4 kept: no slew pin over the limit; 4947 hold cells
signoff-kelowna-3,2026-12-23,kelowna,signoff,7c7f89c,-12.8,,-32.6,,,,,--only equiv rtl ir placement slack electrical levels on pnr-kelowna-16: equiv rtl electrical pass (their rows removed); IR 6.36% VDD 3.85% VSS; placement tool error again (1.6d)
signoff-kelowna-4,2026-12-23,kelowna,signoff,6d34ded,-11.0,,-32.0,,,,,stopped after 21 checks on pnr-kelowna-18: FAIL clocks (clock slew 61.0 ps at TT on 9 pins after the ECO stage resized flip-flops); M8.W.2 on the stacks' M8 pads in the DRC windows done; IR 6.36% VDD 4.33% VSS
flat-timing-4,2026-12-23,kelowna,flat,6d34ded,-4.1,,-29.7,,,,,SS sessions only (FF stopped with signoff-kelowna-4) on pnr-kelowna-18: pair input; partition clock pins spread 23.9 ps
pnr-kelowna-19,2026-12-23,kelowna,final,4ddd549,-14.6,,-17.7,13,0,18485,2253.3,stacks with two columns of cuts (narrow ones taken out); ECO stage leaves flip-flops and clock nets alone and mends slew in a second round; no pin over a limit
signoff-kelowna-5,2026-12-23,kelowna,signoff,4ddd549,-18.8,,-16.0,13,0,5132,2253.3,OPEN placement (tool) ir slack levels; 25 pass incl. drc lvs equiv rtl clocks electrical; IR 6.08% VDD 8.48% VSS; power 811.8 mW with the partitions
flat-timing-5,2026-12-23,kelowna,flat,4ddd549,-14.8,,-9.6,,,,,make flat-timing on the extraction of signoff-slice-8 signoff-alc-5 signoff-kelowna-5: pair input only; partition clock pins spread 29.2 ps SS 26.9 ps FF; port registers within 11.3 ps
pnr-kelowna-20,2026-12-23,kelowna,final,d36c93b,-14.6,,-17.7,13,0,18485,2253.3,make signoff from a clean checkout on a new machine: pnr-kelowna-19 again (same judge findings and figures); router's drop estimate 4.86% VDD 5.59% VSS
signoff-slice-9,2026-12-23,slice,signoff,d36c93b,11.8,,8.8,,,,,make signoff: OPEN on the listed control mutants; every figure equal to signoff-slice-8; IR 0.50% VDD 0.64% VSS; 3814 s
signoff-alc-6,2026-12-23,alc,signoff,d36c93b,27.8,,9.6,,,,,make signoff: PASS; every figure equal to signoff-alc-5; IR 0.70% VDD 0.39% VSS; 1639 s
pnr-kelowna-21,2026-12-23,kelowna,final,,-25.7,,-6.4,,0,,,no rows over the channel mouths or under the notch edge; group tree buffers at their loads' centres and in their fences (uncommitted); router's drop estimate 1.45% VDD 1.21% VSS
pnr-kelowna-22,2026-12-23,kelowna,final,,-32.9,,-24.7,16,0,,,and M5 every 5.4 um but at the notch corner (uncommitted): judge FAIL on the grid (M3 pads of removed stacks unconnected)
pnr-kelowna-23,2026-12-23,kelowna,final,1ac5422,-29.2,,-13.1,10,0,26399,2821.4,and the removed stacks' pads taken out; router's drop estimate 0.80% VDD 0.71% VSS; 9019 hold buffers at global route
signoff-kelowna-ir-1,2026-12-23,kelowna,signoff,f3d3593,,,,,,,,--only ir on pnr-kelowna-23 in a build without the partitions' reports: 1.84% VDD 1.78% VSS with the partitions' power left out (misleading; the row was put back)
pnr-kelowna-24,2026-12-23,kelowna,final,01cbd4a,-29.2,,-13.1,10,0,26399,2821.4,make signoff SIGNOFF_LEVELS=kelowna: pnr-kelowna-23 again (same DEF)
pnr-kelowna-25,2026-12-23,kelowna,cts,,,,,,,,,the best round's branch padding put back after the rounds (uncommitted): 24.8 ps against 11.8 ps left by the last round; stopped and not kept
signoff-kelowna-6,2026-12-23,kelowna,signoff,01cbd4a,-14.8,,-27.0,10,0,5132,2821.4,make signoff SIGNOFF_LEVELS=kelowna: FAIL on ir only (row off the list); IR 3.77% VDD 3.73% VSS at the partitions' pins and 1.84%/1.78% at the top's cells; 25 pass incl. drc lvs equiv clocks electrical; power 813.7 mW
signoff-kelowna-7,2026-12-23,kelowna,signoff,814b5dc,-14.8,,-27.0,10,0,5132,2821.4,whole run again with the ir row back: OPEN placement (tool) ir slack levels; same figures as signoff-kelowna-6
flat-timing-6,2026-12-23,kelowna,flat,814b5dc,2.2,,-29.2,,,,,flat timing on the extraction of signoff-slice-9 signoff-alc-6 signoff-kelowna-6: hold misses on the pair input only; partition clock pins spread 8.6 ps SS 7.0 ps FF; port registers within 11.3 ps
signoff-kelowna-ir-2,2026-12-23,kelowna,signoff,0b002bc,,,,,,,,--only ir on the routed top of pnr-kelowna-24 with the slices' M7 straps from the slice's edge and a VDD M8 strap below the allocator's middle put in (experiment's DEF): 1.99% at slice 3 VSS
signoff-kelowna-ir-3,2026-12-23,kelowna,signoff,0b002bc,,,,,,,,--only ir likewise with narrow M8 straps (VDD only) and the allocator's VDD strap widened: 2.33% at the allocator's VDD pins
signoff-kelowna-ir-4,2026-12-23,kelowna,signoff,0b002bc,,,,,,,,--only ir likewise with the narrow M8 pair and M7 wires from the allocator's pin middles: 1.84% at the top's own cells; slices 10.7 mV; allocator 8.4 mV
pnr-kelowna-26,2026-12-23,kelowna,route_global,,,,,,,,,slices' straps from the edge and allocator feeds (uncommitted): global route stopped with 6270 overflow after 9417 hold buffers
pnr-kelowna-27,2026-12-23,kelowna,final,,0.1,,-30.9,19,19,,,and rows in the channels closed to cells and a DEF without fences (uncommitted): 19 router violations on the allocator's added M8
signoff-kelowna-pl-1,2026-12-23,kelowna,signoff,,,,,,,,,--only placement on the DEF of pnr-kelowna-27: PASS 4 of 4 items
pnr-kelowna-28,2026-12-23,kelowna,route_global,,-31.2,,-14.1,26,,,,and the narrow M8 pair and the allocator's widened strap and M7 wires (uncommitted): 26 gcell edges over the gate of 20
pnr-kelowna-29,2026-12-23,kelowna,cts,,,,,,,,,and the narrow straps' stacks taken out over the allocator (uncommitted): a trunk buffer over a tap
pnr-kelowna-30,2026-12-23,kelowna,route,,,,,11,27,,,and a wider search for tree buffers' sites (uncommitted): 27 M7 spacing violations at the allocator's new M7 wires
pnr-kelowna-31,2026-12-23,kelowna,route,,-36.6,,-19.2,1,27,,,and the strip closed to cells at the notch's corner (uncommitted): 1 gcell edge over; the same 27 violations
pnr-kelowna-32,2026-12-23,kelowna,cts,,,,,,,,,and the M7 wires on a track (uncommitted): slice 0's trunk buffer inside the corner's blockage
pnr-kelowna-33,2026-12-23,kelowna,final,940c46d,-32.8,,-25.8,5,0,24428,2731.1,make signoff SIGNOFF_LEVELS=kelowna: the new supply and the channel rows without taps and the corner's blockage; 6291 hold buffers at global route; same DEF as the scratch build of the same commit
signoff-kelowna-8,2026-12-23,kelowna,signoff,940c46d,-33.5,,-25.7,5,0,5132,2731.1,FAIL only where the ir and placement rows were stale: IR 1.63% VDD 1.53% VSS (rows removed); placement PASS; 26 pass incl. drc lvs equiv clocks electrical; OPEN slack (pair input; 157 setup endpoints) and levels; power 813.7 mW; the early run in CI then failed on the channels' rows without taps
pnr-kelowna-34,2026-12-23,kelowna,final,68a1923,-41.5,,-8.9,12,0,28833,2969.6,make signoff SIGNOFF_LEVELS=kelowna: the channels' rows keep their end caps; 11353 hold buffers at global route; setup misses on the pair input only in the layout's report
signoff-kelowna-9,2026-12-23,kelowna,signoff,68a1923,-38.2,,-12.3,12,0,5132,2969.6,make signoff SIGNOFF_LEVELS=kelowna: OPEN slack (pair input: setup 74 endpoints; hold at TT and FF) and levels; 27 pass incl. drc lvs equiv clocks electrical placement ir; IR 1.66% VDD 1.57% VSS
flat-timing-7,2026-12-23,kelowna,flat,68a1923,-14.3,,-19.9,,,,,flat timing on the extraction of signoff-slice-9 signoff-alc-6 signoff-kelowna-9: setup and hold miss on the pair input only; partition clock pins spread 10.4 ps SS 10.2 ps FF; port registers within 11.3 ps
signoff-slice-10,2026-12-23,slice,signoff,2382101,11.8,,8.8,,,,,whole run on a new machine (the slice layout as in signoff-slice-9; the allocator's RTL changed under its bench and mutants runs without changing a port); OPEN on the control mutants only; 27 pass; 1596 s
final-alc-8,2026-12-23,alc,placed,2382101,,,,,,,,pair input register: placement check failed at 63.5% placed (target 62%)
final-alc-9,2026-12-23,alc,final,49a7dfd,19.4,,9.2,,0,10138,1453.8,load input register keeps its valid bit and the pop is registered: 61.9% placed and 63.27% routed; 683 hold buffers
final-alc-10,2026-12-23,alc,final,dab99b9,15.7,,9.4,,0,,1417.8,budget version 3 (pair minimum 30 ps) and delay cells for hold: 62.48% routed; 358 hold buffers
signoff-alc-7,2026-12-23,alc,signoff,dab99b9,15.1,,9.4,,,,,PASS: 28 pass; 781 s
pnr-kelowna-35,2026-12-23,kelowna,route_global,dab99b9,,,,300,,,,with the new allocator: first global route stopped at the notch's corner (GRT-0116); 141 repair buffers within 15 um of the corner and 541 nets across it (300 before)
pnr-kelowna-36,2026-12-23,kelowna,route_global,,,,,117,,,,and the strip closed 10 um right of the corner (uncommitted): 117 gcell edges over after hold repair against the gate of 20
pnr-kelowna-37,2026-12-23,kelowna,final,05f2313,-46.7,-829.6,10.1,117,0,27066,,and the gate at 150: no router violation; layout setup misses on the strip's paths to and from slice 3's site; the pair input meets setup and hold in the layout
signoff-kelowna-slack-1,2026-12-23,kelowna,signoff,05f2313,-44.7,,-10.1,,,,,--only slack on pnr-kelowna-37: setup 23 endpoints (debug merge from slice 3's site); hold at FF on the pair input (90 endpoints) where the layout read +18.6 ps
pnr-kelowna-38,2026-12-23,kelowna,route_global,,,,2553,,,,,a delay cell beside each pair pin before hold repair (uncommitted): global route stopped (GRT-0232)
pnr-kelowna-39,2026-12-23,kelowna,final,,-26.8,-60.3,6.2,110,0,,,the pair's hold repair 30 ps harder; ECO with clock pin trim (405.7-428.5 to 425.5-430.8 ps) and gate sizing (uncommitted)
pnr-kelowna-40,2026-12-23,kelowna,final,,-8.2,-32.3,6.8,110,0,,,and a second setup turn after the ECO's hold repair (uncommitted)
signoff-kelowna-slack-2,2026-12-23,kelowna,signoff,,-16.2,,2.3,,,,,--only slack on pnr-kelowna-40: hold met; setup 17 endpoints on the strip's paths to slice 3's site
pnr-kelowna-41,2026-12-23,kelowna,final,,-13.9,,,110,0,,,ECO aiming at 10 ps with one further round (uncommitted): 419 cells resized and 543 nets routed again lost 140 ps on detours; two slew findings left
pnr-kelowna-42,2026-12-23,kelowna,final,,-1.0,-1.0,6.4,110,0,,,ECO aiming at 0 ps with up to three further rounds (uncommitted)
signoff-kelowna-slack-3,2026-12-23,kelowna,signoff,,-14.0,,2.7,,,,,--only slack on pnr-kelowna-42: 13 endpoints; the sign-off reads the strip's paths 13 ps slower than the layout
pnr-kelowna-43,2026-12-24,kelowna,final,f00bcd4,7.8,0,7.7,110,0,26787,2664.4,ECO aiming at 15 ps; 9868 hold buffers at global route; judge 0 findings
signoff-kelowna-slack-4,2026-12-24,kelowna,signoff,f00bcd4,2.3,,2.9,,,,,--only slack on pnr-kelowna-43: every slack item passes
pnr-kelowna-ndr-1,2026-12-23,kelowna,route_global,,-18.1,-166.1,10.0,367,,,,a wide rule (0.16 um) on the trunk's nets in a scratch build: pins 450-468 ps on the global routes' estimate; not kept
signoff-kelowna-10,2026-12-24,kelowna,signoff,f00bcd4,2.3,,2.9,110,0,5132,2664.4,whole run on pnr-kelowna-43: OPEN on levels only (the slice's tool row); 28 pass incl. slack drc lvs equiv clocks electrical placement ir; IR 1.71%; power 812.8 mW; 1852 s
flat-timing-8,2026-12-24,kelowna,flat,f00bcd4,-1.2,,8.8,,,,,make flat-timing on the extraction of signoff-slice-10 signoff-alc-7 signoff-kelowna-10: setup -1.2 ps at SS on slice 0's result inputs; hold met (+21.6 SS, +8.8 FF); partition clock pins 12.1 ps apart at SS and 18.4 ps at FF (target 15); port registers within 11.3 ps
slice-mutants-11,2026-12-24,slice,signoff,bd9bc8e,,,,,,,,--only mutants with sign-off 1.6d: the same two control mutants survive (ren_even_e5 and ren_odd_e5 stuck at 1); 2 of 4 control caught
pnr-kelowna-44,2026-12-24,kelowna,final,c841aab,8.2,0,6.9,110,0,26885,2668.8,ECO trims the partition clock pins at SS and FF together (25.7 ps before, 3.5 after trim, 4.6 after routing in the layout's own extraction); judge 0 findings
signoff-kelowna-slack-5,2026-12-24,kelowna,signoff,c841aab,1.3,,5.8,,,,,--only slack on pnr-kelowna-44: every slack item passes (setup issue_station[125] to site_issue[3][125])
flat-timing-9,2026-12-24,kelowna,flat,c841aab,1.3,,8.8,,,,,make flat-timing on the extraction of signoff-slice-10 signoff-alc-7 signoff-kelowna-slack-5: every session passes; setup +1.3 ps at SS; hold +21.6 SS +8.8 FF; partition clock pins 8.6 ps apart at SS and 8.4 at FF; port registers within 11.3 ps
drc-kelowna-seed2,2026-12-24,kelowna,signoff,c841aab,,,,,0,,,--only drc --seed 2 on pnr-kelowna-44 (the release layout): PASS; 336 of 1679 windows; 2510 s at 4 jobs
drc-kelowna-seed3,2026-12-24,kelowna,signoff,c841aab,,,,,0,,,--only drc --seed 3 on pnr-kelowna-44 (the release layout): PASS; 336 of 1679 windows
signoff-slice-11,2026-12-24,slice,signoff,e40a2ca,11.8,,8.8,,0,29055,5934.0,release 1.0 (make signoff from a clean checkout): OPEN on mutants only (the tool row); 27 pass incl. rebuilt; IR 0.64%; power 194.2 mW; 1910 s
signoff-alc-8,2026-12-24,alc,signoff,e40a2ca,15.1,,9.4,,0,8260,1417.8,release 1.0 (make signoff from a clean checkout): PASS; 28 pass incl. rebuilt; IR 0.32%; 911 s
signoff-kelowna-11,2026-12-24,kelowna,signoff,e40a2ca,1.3,,5.8,110,0,5132,2668.8,release 1.0 (make signoff from a clean checkout; layout rebuilt bit for bit as pnr-kelowna-44): OPEN on levels only (the slice's tool row); 29 pass incl. lock rebuilt slack drc lvs; IR 1.70%; power 812.8 mW; 1961 s
flat-timing-10,2026-12-24,kelowna,flat,e40a2ca,1.3,,8.8,,,,,release 1.0 (make signoff): every session passes; hold +21.6 SS +8.8 FF; partition clock pins 8.6 ps apart at SS and 8.4 at FF; port registers within 11.3 ps
release-slice-1,2026-12-24,slice,signoff,e40a2ca,11.8,,8.8,,0,29055,5934.0,signoff run --release on release 1.0: FAIL on mutants only (the tool row); 29 pass incl. lock record rebuilt; 1652 s
release-alc-1,2026-12-24,alc,signoff,e40a2ca,15.1,,9.4,,0,8260,1417.8,signoff run --release on release 1.0: PASS; 30 pass incl. lock record rebuilt; 772 s
release-kelowna-1,2026-12-24,kelowna,signoff,e40a2ca,1.3,,5.8,110,0,5132,2668.8,signoff run --release on release 1.0: FAIL on levels only (the slice's verdict); 30 pass incl. lock record rebuilt drc lvs; 1535 s
slice-mutants-12,2026-12-24,slice,signoff,3a9682d,,,,,,,,--only mutants with sign-off 1.6d again: the same two control mutants survive (ren_even_e5 and ren_odd_e5 stuck at 1); 2 of 4 control caught; 122 s
clock-cut-1,2026-12-24,kelowna,signoff,3259a08,-0.67,,8.4,45,,,,trial on branch clock-cut: trunk and branches on 0.16 um wire; --only slack with sign-off 1.6d: setup -0.67 ps on res_data_s0[407]; hold FF +8.4 ps; 3790 hold buffers; not merged
slice-mutants-13,2026-12-24,slice,signoff,4e28c6b,,,,,,,,--only mutants with sign-off 1.6d a third time: the same two control mutants survive (ren_even_e5 and ren_odd_e5 stuck at 1); 2 of 4 control caught
pnr-kelowna-45,2026-12-24,kelowna,final,,-4.1,-4.1,7.5,18,0,24042,,"wide rule on the 20 trunk and branch nets, estimates from the extraction rules, ECO on OpenROAD's extraction (uncommitted): pins 370-391 ps before the trim, 381.7-392.1 after routing; setup misses on res_data_s0[407]; 7243 hold buffers"
pnr-kelowna-46,2026-12-24,kelowna,eco,,3.0,,7.5,18,0,,,and each slice's last clock buffer sized for its ports' setup within 12 ps of pin spread (uncommitted): pins 15.8 ps apart after routing; stopped in the ECO's third round
pnr-kelowna-47,2026-12-24,kelowna,eco,,-2.6,,3.4,18,,,,"and the clock sized again in every round, the allocator's second buffer too (uncommitted): the allocator's pin moved 9 ps once routed again, pins 18.5 ps apart; stopped"
pnr-kelowna-48,2026-12-24,kelowna,eco,,-100.0,,-11.2,26,,,,"wide rule on the trunk alone, narrow branches (uncommitted): pins 399.9-457.3 ps on the extraction, 57.3 ps apart; stopped in the ECO"
pnr-kelowna-49,2026-12-24,kelowna,final,bc18ce7,3.5,0,7.5,18,0,22313,,wide trunk and branches; slice clock buffers sized in the first round within 8 ps and again only over 13 ps; pins 384.6-396.6 ps at SS (late); 5514 hold buffers; judge 0 findings
signoff-kelowna-slack-6,2026-12-24,kelowna,signoff,bc18ce7,3.4,,7.5,,,,,--only slack electrical clocks on pnr-kelowna-49: all pass; clocks 912 s
signoff-slice-12,2026-12-24,slice,signoff,f8749e6,11.8,,8.8,,0,29055,5934.0,make signoff from a clean checkout: OPEN on mutants only (the tool row); 28 pass incl. rebuilt; IR 0.64%; 3493 s beside a CI rehearsal
signoff-alc-9,2026-12-25,alc,signoff,f8749e6,15.1,,9.4,,0,8260,1417.8,make signoff from a clean checkout: PASS; 29 pass incl. rebuilt; IR 0.32%; 1716 s
signoff-kelowna-12,2026-12-25,kelowna,signoff,f8749e6,3.4,,7.5,18,0,5132,2393.6,make signoff from a clean checkout (layout bit for bit as pnr-kelowna-49): OPEN on levels only (the slice's tool row); 29 pass incl. lock rebuilt slack drc lvs clocks; IR 1.66%; power 812.0 mW; 3666 s
flat-timing-11,2026-12-25,kelowna,flat,f8749e6,11.7,,7.5,,,,,make flat-timing on the sign-off folders of the clean checkout: every session passes; hold +21.6 SS +7.5 FF; partition clock pins 11.3 ps apart at SS and 10.5 at FF; port registers within 11.3 ps at 550.6-563.0 ps
ci-rehearsal-1,2026-12-25,all,ci,3ffd036,,,,,,,,.ci/run on a clean clone with an empty HOME: 32 passed 0 failed in 5238 s (beside the sign-off runs)
final-alc-11,2026-12-25,alc,final,f5b75ac,24.2,0,8.9,,0,9865,1427.2,PAIRS returns the pair waiting in pair_to_count; laid out anew from synthesis; final DEF 619dd206; cl_ready arc some 13 ps slower in its view than in release 1.0's
pnr-kelowna-50,2026-12-25,kelowna,eco,8e0d3a6,,,,,,,,reset synchronizers sampled before the stations (one cleared flip-flop in the core's); stopped in the ECO for the next RTL change
pnr-kelowna-51,2026-12-25,kelowna,route,710c9e5,,,,,6,,,core synchronizer clears two flip-flops; detailed route left 6 RECTONLY violations on the wide clock nets
pnr-kelowna-52,2026-12-25,kelowna,final,1783033,-20.2,-74.8,4.9,,0,,,route stage routes the violating nets once more (0 left); ECO ended at -20.2 ps on scan_out[14] (edge inverter left at x = 370 um) with res_data_s0 -12.8 and cload_ready -9.1; pins 13.9 ps apart
pnr-kelowna-53,2026-12-25,kelowna,route_global,1783033,,,,,,,,working tree: inverters of all 64 scan pipeline flip-flops placed with them; global route stopped with GRT-0232 beside the allocator (usage 36 of 28 tracks)
pnr-kelowna-54,2026-12-25,kelowna,final,627cd1c,4.6,0,9.2,15,0,22831,2319.6,inverters of the 16 edge flip-flops placed with them; ECO pins 8.8 ps apart; 365.2-374.0 ps at SS (clock report); 6036 hold buffers; judge 0 findings; final DEF 35552ffa
signoff-slice-13,2026-12-25,slice,signoff,8e0d3a6,11.8,,8.8,,0,29055,5934.0,working build (slice bit for bit as release 1.0): FAIL on rebuilt alone since the marked views were made after the run had started; otherwise as signoff-slice-14
signoff-slice-14,2026-12-25,slice,signoff,1783033,11.8,,8.8,,0,29055,5934.0,working build: OPEN on mutants only (the tool row; same two survivors); 28 pass incl. rebuilt; IR 0.64%; 1624 s
signoff-alc-10,2026-12-25,alc,signoff,b67968b,25.1,,8.0,,0,8223,1427.2,working build (make signoff with SIGNOFF_LEVELS=alc kelowna): PASS; 29 pass incl. rebuilt and bench with the pairs run; IR 0.29%; 895 s
signoff-kelowna-13,2026-12-25,kelowna,signoff,b67968b,3.1,,9.2,15,0,5139,2319.6,working build (make signoff with SIGNOFF_LEVELS=alc kelowna; layout pnr-kelowna-54): OPEN on levels only (the slice's tool row); 29 pass incl. crossings with the new reset synchronizers and bench with the pairs run; IR 1.83%; power 811.6 mW; clock latency 548 ps; 2056 s
flat-timing-12,2026-12-25,kelowna,flat,b67968b,14.0,,8.7,,,,,make flat-timing in make signoff: every session passes; hold +21.6 SS +8.7 FF; partition clock pins 7.6 ps apart at SS and 9.4 at FF; port registers within 11.3 ps at 530.7-539.7 ps
ci-rehearsal-2,2026-12-25,all,ci,b67968b,,,,,,,,.ci/run on a clean clone with an empty HOME: 34 passed 1 failed (targets-utilization at 62.7% before the miss was listed) in 3398 s; final DEFs equal to the working build's
drc-kelowna-seed2-2,2026-12-25,kelowna,drc,b67968b,,,,,0,,,signoff run --only drc --seed 2 on pnr-kelowna-54: PASS; 336 windows; 108 tiles not in signoff-kelowna-13; 3182 s beside seed 3
drc-kelowna-seed3-2,2026-12-25,kelowna,drc,b67968b,,,,,0,,,signoff run --only drc --seed 3 on pnr-kelowna-54: PASS; 336 windows; 58 more tiles; the three runs cover at least 471 of 1679 tiles (28.1%); 3022 s
alc-trial-1,2026-12-25,alc,final,5b39991,18.2,0,9.1,,0,9869,1423.8,global-route hold repair with the delay cells freed; from final-alc-11's hold database (route_global onwards); 62.61%; 3 BUFx2 left among 508 hold cells
alc-trial-2,2026-12-25,alc,final,5b39991,,,,,,,1423.8,as alc-trial-1 with repair_timing -recover_power 100 -setup_margin 20 after the hold stage's setup repair: every step taken back; hold stage area unchanged (1416.1); not kept
alc-trial-3,2026-12-25,alc,final,5b39991,17.6,0,9.1,,0,,1427.2,as alc-trial-1 from the floorplan with the functional cl_* minimum at 30 ps only: 62.69%; 85 hold cells on the load buffer's data inputs and 143 on the pair register's for the shift mode's 0 ps minimum (pair hold slack at global route 39.1 ps func against 9.1 ps shift)
final-alc-12,2026-12-25,alc,final,633025d,20.1,0,9.6,,0,9589,1403.0,port budgets version 4 (cl_* minimum 30 ps; pair and load minimum 30 ps in shift) and delay cells at global route; laid out anew from synthesis; 62.16%; 228 hold cells; final DEF 21256413
pnr-kelowna-55,2026-12-25,kelowna,final,5762c64,5.2,0,5.6,,0,22978,2415.3,register-port RTL of 5762c64 with the allocator of final-alc-12; ECO pins 11.0 ps apart at SS (361.0-377.1 ps); judge 0 findings; final DEF 2a786acd
pnr-kelowna-56,2026-12-25,kelowna,route_global,ace5f0d,-5.0,-11.7,,301,,,,register-port synchronizer with two cleared flip-flops (ace5f0d) and the allocator of final-alc-12: global route left 301 gcell edges over capacity (gate 150) at the notch corner where the strip starts (x 180 to 200 um; y 110 to 130 um) with the pair nets among them; stopped
final-alc-13,2026-12-25,alc,final,ace5f0d,18.6,0,9.2,,0,9736,1417.9,port budgets version 4 with the pair's shift minimum back at 0 (cl_* minimum 30 ps in both modes) and delay cells at global route; 62.48%; 375 hold cells (140 on the pair register's data inputs); final DEF 8a1e0855
pnr-kelowna-57,2026-12-25,kelowna,route_global,f32f34e,,,,428,,,,register-port synchronizer with two cleared flip-flops (ace5f0d) and the allocator of final-alc-13: the placement's setup repair buffered 1152 nets and put 880 cells in the notch corner (621 in pnr-kelowna-54); 650 gcell edges over before any repair and 428 after (gate 150); stopped
pnr-kelowna-59,2026-12-25,kelowna,route_global,9cec28c,,,,165,,,,the SETTLE handshake (9cec28c) with the allocator of final-alc-13 (trial in its own build): 165 gcell edges over capacity (gate 150); stopped
pnr-kelowna-58,2026-12-25,kelowna,final,9cec28c,-7.7,,6.4,13,0,,,the SETTLE handshake (9cec28c) with the allocator of final-alc-12 (own build): routed; after the ECO setup -7.7 ps at SS on u_alc cl_ready to cload_ready (cl_ready 400.9 ps from the allocator's clock pin; three buffers across the left arm); judge 1 finding; not kept
pnr-kelowna-60,2026-12-25,kelowna,final,15435b7,5.2,0,5.6,25,0,22978,2415.3,register port of 5762c64 (15435b7) with the allocator of final-alc-12: final DEF 2a786acd equal to pnr-kelowna-55's; ECO pins 11.0 ps apart at SS (366.1-377.1 ps); judge 0 findings
signoff-alc-11,2026-12-25,alc,signoff,633025d,23.4,,9.3,,0,8223,1403.0,working build on final-alc-12 (port budgets version 4; the same constraints as 1dac983): PASS; 29 pass incl. rebuilt with its new views; IR 0.28%; 951 s
signoff-slice-15,2026-12-25,slice,signoff,633025d,11.8,,8.8,,0,29055,5934.0,working build on the unchanged slice layout (d1d3f5f6): OPEN on mutants only (the tool row; the same two survivors, 2 of 4 control); 28 pass; IR 0.64%; 1890 s
flat-timing-13,2026-12-25,kelowna,flat,15435b7,15.9,,5.6,,,,,make -k flat-timing on signoff-slice-15 signoff-alc-11 and signoff-kelowna-14 (pnr-kelowna-60): every session passes; hold +21.6 SS +5.6 FF; partition clock pins 10.6 ps apart at SS and 10.5 at FF; port registers within 11.3 ps at 533.0-543.7 ps; pair input +120.9 setup +28.4 hold FF; load inputs +98.9 setup +58.7 hold FF
ci-rehearsal-3,2026-12-25,all,ci,3ed75da,,,,,,,,.ci/run on a clean clone with an empty HOME: 36 passed 0 failed (regreset-lanes among them; targets-utilization passes) in 3351 s of steps; final DEFs equal to the working build's (d1d3f5f6 21256413 2a786acd)
signoff-kelowna-14,2026-12-25,kelowna,signoff,15435b7,6.5,,5.4,25,0,5146,2415.3,working build (layout pnr-kelowna-60): OPEN on levels only (the slice's tool row); 29 pass; IR 1.53%; power 812.1 mW; port registers 7.9 ps from their mean at SS; 1678 s
pnr-kelowna-61,2026-12-25,kelowna,final,e31f183,-1.5,-1.5,7.5,2,0,,,the top laid out anew from e31f183's netlist (own build): partition clock pins 38.1 ps apart at SS after the tree (15.7 in pnr-kelowna-60); the ECO's trim left 23.1 ps and four rounds ended at -1.5 ps on res_data_s0 into u_slice0 (+3.7 after round 3); judge 1 finding; not kept
pnr-kelowna-62,2026-12-25,kelowna,final,d7758eb,5.2,0,5.6,25,0,22981,2415.3,layout base (the netlist of 15435b7's register port; equal to pnr-kelowna-60's) and a logic ECO to e31f183 on the timing ECO's database: 11 nets routed again with 0 violations; routed netlist equivalent to the RTL; scan chain 20 inverts its input (scan shift on the final layout); final DEF b03e411d
signoff-kelowna-15,2026-12-25,kelowna,signoff,d7758eb,6.5,,5.4,25,0,5143,2415.2,working build on pnr-kelowna-62: OPEN on levels (both partitions' reports older than the RTL change); 29 pass; coverage 680 of 685 lines and 185 of 187 branches (the allocator's abandon branch unreached); 1759 s; superseded
pnr-kelowna-63,2026-12-26,kelowna,final,83e1140,5.2,0,5.6,25,0,22982,2415.3,as pnr-kelowna-62 with an inverter in request_seen's place in scan chain 20 (parity 0; scan shift on the final layout passes); 12 nets routed again with 0 violations; equivalent to the RTL; judge 0 findings; final DEF 915b1c2f
signoff-alc-12,2026-12-26,alc,signoff,41a1530,,,,,,,,working build: FAIL on coverage alone; make cases rewrote the bench cases while the run read them (the loads case did not fit the bench); not kept
signoff-alc-13,2026-12-26,alc,signoff,3d7dc86,23.4,,9.3,,0,8223,1403.0,working build on final-alc-12 (unchanged): PASS; 29 pass; mutants 26 of 30 and 19 of 20 (the same five survivors as signoff --only mutants on b0d4770); 893 s
signoff-slice-16,2026-12-26,slice,signoff,3d7dc86,11.8,,8.8,,0,29055,5934.0,working build on the unchanged slice layout (d1d3f5f6): OPEN on mutants only (the tool row; the same two survivors, 2 of 4 control); 28 pass; 1647 s
ci-rehearsal-4,2026-12-26,all,ci,3d7dc86,,,,,,,,.ci/run on a clean clone with an empty HOME beside the sign-off runs: 37 passed 0 failed (regtime-lanes among them; scan shift on the top's final layout); final DEFs equal to the working build's (d1d3f5f6 21256413 915b1c2f); about 57 minutes
signoff-kelowna-16,2026-12-26,kelowna,signoff,1187d46,6.5,,5.4,25,0,5143,2415.3,working build on pnr-kelowna-63 after signoff-alc-13 and signoff-slice-16: OPEN on levels only (the slice's tool row; the allocator's PASS is taken); 29 pass; coverage 685 of 685 lines and 187 of 187 branches; mutants 30 of 30 and 20 of 20; IR 1.53%; power 812.1 mW
flat-timing-14,2026-12-26,kelowna,flat,1187d46,15.9,,5.6,,,,,make -k flat-timing in make signoff on signoff-slice-16 signoff-alc-13 and signoff-kelowna-16 (pnr-kelowna-63): every session passes; every figure equal to flat-timing-13's (hold +21.6 SS +5.6 FF; partition clock pins 10.6 ps apart at SS and 10.5 at FF; port registers within 11.3 ps); 1582 s
short-edges-1,2026-12-26,all,check,0f65117,,,,,,,,make short-edges (scripts/short_edge_gaps.py) on the layouts of pnr-kelowna-63 (slice d1d3f5f6 alc 21256413 top 915b1c2f): slice 1649 alc 169 top 7176 gaps all M3.S.2; 7171 wire sides 21 nm from the 34 nm side of the M3 pad under a VDD strap and 5 top M3 tips 14 nm under slice 2's pads at its lower edge; none on M1 or M2
drc-seed1,2026-12-26,kelowna,signoff,f3f84b9,,,,,,,,signoff run --only drc --seed 1 on pnr-kelowna-63: PASS; 336 of 1679 windows including tile 38:0 at (389.025 5.376) um; no M3 marker in violations.txt; 1178 s
final-slice-14,2026-12-26,slice,final,a2ac532,33.6,0,6.6,,0,41966,5866.5,M5 straps at an offset of 0.306 um: pins beside the moved pads shift by a track; own extraction; judge 0 findings; final DEF b4975398; no short-edge gap
final-alc-14,2026-12-26,alc,final,a2ac532,18.9,0,9.8,,0,9628,1406.1,M5 straps at an offset of 0.306 um; own extraction; judge 0 findings; final DEF 363b5b08; no short-edge gap
final-slice-15,2026-12-26,slice,final,,-2.9,-22.7,9.4,,0,,,trial: pins kept clear of the M5 straps by the wide-metal spacing (0.072 um): a write mask into a far memory missed setup at SS; not kept
pnr-kelowna-64,2026-12-26,kelowna,route,,,,,,219,,,trial: abstracts with every layer's shapes past the outline touching the whole-layer obstructions: 219 router violations left (106 M5 spacing at the slices' upper pins where the merged obstructions were cut into slabs; clock nets on M6); not kept
pnr-kelowna-65,2026-12-26,kelowna,route_global,,,,,,,,,trial: the same 1 nm clear of the outline: global route stopped with GRT-0232 (910 nets across the column between the allocator and the notch for 896 tracks); not kept
pnr-kelowna-66,2026-12-26,kelowna,final,0330db7,-1.8,-1.8,5.7,18,0,,,abstracts with M3 alone past the outline: route 0 violations; the ECO ended 1.8 ps short at SS on cl_ready to cload_ready (stronger copies undone and no faster flavour tried); judge 1 finding; not kept
pnr-kelowna-67,2026-12-26,kelowna,final,689fc6d,14.5,0,8.1,18,0,23216,2373.9,as pnr-kelowna-66 with the ECO trying the faster flavour: partition clock pins 4.7 ps apart at SS after the rounds (own estimate); judge 0 findings; GDS merged again by 85c94e4 (the first merge put slice 1 over slice 2); final DEF 0ae9a77b
short-edges-2,2026-12-26,all,check,3143f47,,,,,,,,make short-edges on final-slice-14 final-alc-14 and pnr-kelowna-67: no gap below the rule on M1 M2 or M3 at any level; the first merge of pnr-kelowna-67's GDS failed with 247391 gaps
pnr-kelowna-68,2026-12-26,kelowna,final,,0.9,0,5.2,18,0,,,trial from pnr-kelowna-67's routed database: the ECO's faster flavour only where an endpoint misses setup (to keep slew buffers at the allocator's left edge off SLVT): +0.9 ps setup at SS and +5.2 ps hold at FF (own extraction); IR not run; not kept
signoff-slice-17,2026-12-26,slice,signoff,3143f47,35.0,,5.0,,0,29055,5866.5,working build on final-slice-14: OPEN on mutants only (the tool row; the same two survivors); 28 pass; IR 0.65%; 2128 s
signoff-alc-14,2026-12-26,alc,signoff,3143f47,25.3,,9.6,,0,8223,1406.1,working build on final-alc-14: PASS; 29 pass; mutants 26 of 30 and 19 of 20 (the same five survivors); IR 0.70%; 1068 s
signoff-kelowna-17,2026-12-26,kelowna,signoff,3143f47,20.3,,8.1,18,0,5143,2373.9,working build on pnr-kelowna-67: FAIL on ir (2.36% VDD and 2.02% VSS against 2% on one row at the allocator's left edge; now listed as kelowna:ir) and OPEN on levels; 28 pass including lvs and drc; coverage 685 of 685 and 187 of 187; mutants 30 of 30 and 20 of 20; power 810.3 mW
ci-rehearsal-5,2026-12-26,all,ci,3143f47,,,,,,,,.ci/run on a clean clone with an empty HOME beside the sign-off runs: 39 passed 0 failed (short-edges and short-edges-faults among them); final DEFs equal to the working build's (b4975398 363b5b08 0ae9a77b); 4253 s of steps and about 71 minutes
flat-timing-15,2026-12-26,kelowna,flat,3143f47,20.3,,8.1,,,,,make -k flat-timing in make signoff on signoff-slice-17 signoff-alc-14 and signoff-kelowna-17 (pnr-kelowna-67): every session passes; hold +25.9 SS +8.1 FF; partition clock pins 9.0 ps apart at SS and 8.4 at FF; port registers within 9.4 ps
signoff-kelowna-18,2026-12-26,kelowna,signoff,789baff,20.3,,8.1,18,0,5143,2373.9,the layout of signoff-kelowna-17 with kelowna:ir listed: OPEN on ir and levels; 29 pass; the same figures (IR 2.36%); its folder replaced signoff-kelowna-17's as build/signoff/kelowna for the generated notes and the hand-off manifest
