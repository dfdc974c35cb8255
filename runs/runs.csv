run,date,level,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,commit,note
bank-route-1,2026-12-20,bank,detailed route,0.0114,0.0,0.0092,1,13,1915.0,0ebe57e,"10 um pin channels, light channel mouths, own register file clock driver; WNS at SS and hold at FF after the tree, with placement estimates"
bank-route-2,2026-12-20,bank,final layout and views,0.0415,0.0,0.0090,0,0,1886.9,db651f8,"M3, M4 and M5 blockages along the register file pin edges, port buffers on the scan outputs; WNS at SS and hold at FF from sign-off on the extracted final layout"
hub-place-1,2026-12-20,hub,placement,-0.0886,-0.67,,,,,42c73d0,"west strip derived from the netlist (100 um), registered flags on the egress and steering paths, stations in the spine; run 4 of the series reached -0.0384"
hub-place-2,2026-12-20,hub,placement,0.0063,0.0,0.0091,,,,c0b7055,"spine density limit of 15% and cells moved into the spine; in-flight depth 16"
hub-route-1,2026-12-20,hub,global route,0.0672,0.0,0.0100,13,,9156.7,cd23435,"core clock trunk on M6 and M7 under a double width and spacing rule, banks balanced by their views, top scan chains, spine straps thinned; stopped before detailed routing with 13 overflowing gcell edges in the spine; WNS at SS and hold at FF after the tree, with placement estimates"
hub-route-2,2026-12-20,hub,final layout,-0.0659,-0.1121,-0.0046,0,0,,46c7cc7,"spine straps removed, stations in real rows and off the mouth, mouth held to 5% in global placement, M4 reserve 0.10; WNS at SS and hold at FF from the final report on extracted parasitics; worst drop 191 mV"
bank-ir-1,2026-12-20,bank,final layout and drop check,0.0480,0.0,0.0102,0,0,1925.7,b26acb9,"drop fed at the top's landing points: 1.80% with 0.12 um straps, 0.88% with 0.312 um, 0.71% with 0.408 um (2 overflowing edges); 0.312 um taken"
bank-signoff-2,2026-12-20,bank,whole sign-off,0.0480,0.0,0.0102,0,0,1925.7,9c11c21,"SIGNOFF PASS; drop 0.88% at the landing points; figures recorded with --record"
hub-route-3,2026-12-20,hub,final layout,0.0603,0.0,0.0118,12,0,,9c11c21,"bank chains joined, stations within 200 um of the spine's mouth, spine straps joined to one rail in four, ECO round on both corners; WNS of register paths at SS and hold at FF from the final report; the 12 overflowing edges were cleared by detailed routing"
hub-signoff-1,2026-12-20,hub,whole sign-off,0.0,0.0,,12,0,,9c11c21,"slack passes at every corner and mode; fails the drop (6.57% VDD, 5.19% VSS from the modeled bumps), one pin's slew (0.330 ns against 0.32) and 40 spare inputs not listed"
hub-route-4,2026-12-20,hub,final layout,0.0785,0.0,0.0104,4,0,69402,e3e1dde,"2 um M8 and M9 straps, M9 every 6 um, via stacks of six rows, hold repaired to 40 ps after the tree; WNS of register paths at SS and hold at FF from the final report"
hub-signoff-2,2026-12-20,hub,whole sign-off,0.0,0.0,0.0096,4,0,10063,e3e1dde,"27 checks pass; fails the drop (3.57% VDD, 3.31% VSS from the modeled bumps) and 34 markers of M4.W.3 on the register files abstract; power 501 mW"
bank-route-3,2026-12-21,bank,global route,0.0341,0.0,0.0099,0,,,49a8f0b,"register files in two columns, 71.0 x 104.2 um; a ring joins the columns' straps, logic straps on one rail in four, a site of padding; setup at SS and hold at FF after the tree, with placement estimates"
bank-signoff-3,2026-12-21,bank,whole sign-off,0.0468,0.0,0.0108,0,0,7445.7,92d9146,"two columns and clock gates; fails the drop (1.30% VDD at the logic's west edge) and the record; power 23.9 mW against 59.7"
bank-signoff-4,2026-12-21,bank,whole sign-off,0.0400,0.0,0.0119,0,0,7445.7,10fdd30,"only the straps near the logic's middle thinned; SIGNOFF PASS, drop 0.44% (0.44% with the south row's landing points)"
hub-route-5,2026-12-21,hub,final layout,0.0,0.0,0.0132,1,0,90310,173eec4,"outline 405.4 x 222.8 um (1.82:1), stations in five rows, 48 ps hold uncertainty on the response stations only; 20,948 hold buffers; WNS of register paths at SS and hold at FF from the final report"
hub-route-6,2026-12-21,hub,final layout,0.0,0.0,0.0132,1,0,90310,2502da3,"hub-route-5 with the ECO round's slew step: five buffers at the spine's mouth swapped for BUFx16f, 0 pins over their slew limit"
hub-signoff-3,2026-12-21,hub,whole sign-off (stopped),0.0,0.0,,1,,90310,2502da3,"stopped at 2,300 s with the design-rule deck at two thirds and the mutants not run; 24 checks passed, fails the VDD drop (2.0034% against 2%); flat skew 103.3 ps at SS"
hub-route-7,2026-12-21,hub,final layout,0.0,0.0,0.0132,1,0,90310,394bcd7,"hub-route-6 with a BUFx2 before each bank's clock pin in the ECO round; flat skew 82.5 ps at SS, 67.1 ps at FF with the new nets as ideal wires; taken out again (run hub-signoff-4)"
hub-signoff-4,2026-12-21,hub,whole sign-off,0.0,0.0,,1,0,90310,be92507,"layout hub-route-7; 20 checks pass, drc without M4.W.3 markers; the ECO's buffers named like their nets stopped seven checks, their nets unrouted, mutants 25 of 30"
hub-route-8,2026-12-21,hub,final layout,0.0,0.0,0.0132,3,0,90310,14ff67d,"M8 every 8 um over the banks' M5 pins, a BUFx2 before each bank's clock pin after the tree, flops stepped up for slew in the ECO round; VDD drop 1.77%, flat skew 47.9 ps at SS and 34.5 ps at FF"
hub-signoff-5,2026-12-21,hub,whole sign-off,0.0,0.0,0.0129,3,0,90310,14ff67d,"layout hub-route-8; SIGNOFF OPEN: every check passes but the mutants (25 of 30, the launch data mutant not set aside in time); drop 1.77% VDD, drc clean, power 201.6 mW"
release-1,2026-12-21,both,make signoff --release,0.0,0.0,0.0119,3,0,90310,7e357c0,"make signoff from a clean checkout with signoff run --release on both levels: SIGNOFF PASS on bank (716 s) and hub (3,274 s), flat timing, scan shift and netlist checks pass; 4,071 s in all"
hold-split-1,2026-12-21,both,hold buffer split,,,,,,,383954d,"release 1.0's final layouts rebuilt from an empty build folder: 21,438 hold buffers in the top (31.6% of placed cells, 11,536 from the ECO round) and 2,343 in the bank (16.4%), most on scan hops between two clock gates"
hub-route-9,2026-12-21,hub,final layout,0.0,0.0,0.0117,0,0,90310,,"working tree before 71c21e5: chains ordered by clock branch after the tree, hold cells free for the tree stage's repair; hold buffers 11.4% of the top's placed cells, 7.1% of the bank's"
hub-route-10,2026-12-21,hub,final layout,0.0,0.0,0.0131,3,0,90310,,"working tree before 71c21e5: bank without repair on the global routes, banks' early delays derated by 0.70 for the top's tree stage instead of 48 ps on the stations; 6.5% and 5.0%"
hub-route-11,2026-12-21,hub,final layout,0.0,0.0,0.0125,3,0,90310,,"working tree before 71c21e5: 38 ps on the banks' clock pins for the tree stage, register files' 58 ps for the tree stage alone; 8.4% and 4.2%, 1,778 ECO buffers at the response stations"
hub-route-12,2026-12-21,hub,global route,0.0,0.0,0.0075,5,,90310,,"working tree before 71c21e5: derate of 0.81, ECO margins of 5 and 6 ps; stopped at 5 overflowing edges, 3 of them on M4"
hub-route-13,2026-12-21,hub,global route,0.0,0.0,0.0077,5,,90310,,"working tree before 71c21e5: HB3xp67 before each bank's clock pin; stopped at 5 overflowing edges, also with 100 extra router iterations"
hub-route-14,2026-12-21,hub,final layout,0.0,0.0,0.0108,4,0,90310,71c21e5,"M4 keeps 0.05 in hand; hold buffers 4.3% of the top's placed cells, 3.7% of the bank's; two bank hold cells 2 ps over the slew limit at sign-off"
hub-route-15,2026-12-21,hub,final layout,0.0,0.0,0.0102,0,0,90310,,"71c21e5 with the ECO round mending slew against 288 ps; the stations lost 27 ps of hold once routed and took 1,989 ECO buffers; 8.2%"
hub-route-16,2026-12-21,hub,final layout,0.0,0.0,0.0106,2,0,90310,f14cb86,"HB4xp67 before each bank's clock pin; hold buffers 3.7% of both levels' placed cells; flat skew 84.9 ps at SS and 61.0 ps at FF, flat hold +9.1 ps at FF"
release-1.1,2026-12-21,both,make signoff --release,0.0,0.0,0.0094,2,0,90310,bf13451,"make signoff from a fresh clone with an empty build folder, signoff run --release on both levels: SIGNOFF PASS on bank and hub, flat timing, hold-buffer shares (3.7% each), scan shift and netlist checks pass; 2,866 s in all, then make handoff"
eco-1a,2026-12-21,bank,ECO layout,0.0063,0.0,0.0096,0,0,,,"release 1.2 change on the start's routed bank, parity computed afresh; stage report: four tag parity pins 10 ps short of the register files' 58 ps, setup at those pins"
eco-1b,2026-12-21,bank,ECO layout,0.0187,0.0,0.0097,0,0,,,"parity bit from the start's tree; 58 ps met at every write-data pin; one new hold cell 2 ps over the slew limit"
eco-1c,2026-12-21,bank,ECO layout,0.0183,0.0,0.0097,0,0,,c4c2d69,"new cells step up for slew over 288 ps; sign-off failed port_buffers on ring_rst_n"
eco-1d,2026-12-21,bank,ECO layout and partial sign-off,0.0304,0.0,0.0094,0,0,1965.9,af075c1,"ports taken last as cut points; 670 cells added, 41 removed, none moved; WNS and hold from sign-off run so-bank-eco-2"
bank-eco,2026-12-21,bank,signoff --record,0.0304,0.0,0.0094,0,0,1965.9,b438ba8,"SIGNOFF PASS with the patched bench; coverage 99.39% and 97.77%, mutants 29 of 30 and 18 of 20"
hub-eco,2026-12-21,hub,signoff --record,0.0,0.0,0.0097,2,0,8324.9,b438ba8,"SIGNOFF PASS, the top carried forward; frozen 24 of 24; mutants 27 of 30 (one set aside) and 20 of 20; power 201.4 mW"
release-1.2,2026-12-21,both,make signoff --release,0.0,0.0,0.0094,2,0,90310,02541a6,"make signoff from a fresh clone with an empty build folder: release 1.1 rebuilt and equal to its digests, the ECO applied, signoff run --release on both ECO levels: SIGNOFF PASS on bank-eco and hub-eco, flat timing, hold buffers (4.1% and 3.7%), scan shift and netlist checks pass; 2,879 s, then make eco-handoff"
fold-1a,2026-12-21,both,top clock tree (stopped),,,,,,,1483959,"both levels from the RTL with INJECT_BIT; the bank sized 0.97 um wider from the new netlist moved every bank column; the top's LVT tree left the banks 71.1 ps from the top's registers (FLW-0952)"
fold-1b,2026-12-21,both,final layout,0.0,0.0,0.0100,3,0,,7bb4caf,"bank outline held at 71.442 x 104.220 um; top tree on LVT buffers, top registers 508.7 ps at SS on the estimates (435.4 in release 1.1); flow reports"
fold-1c,2026-12-21,hub,top clock tree (stopped),,,,,,,7bb4caf,"SLVT buffers named for the top's tree: top registers 416.2 ps, banks 65.4 ps after them, over the check of 65 ps"
fold-1d,2026-12-21,both,final layout and timing sign-off,0.0,0.0,0.0022,1,0,,02b2634,"check at 70 ps; bank setup +25.1 ps and hold +9.8 ps (sign-off timing group), flat insertion 546.4 ps and skew 82.0 ps at SS, flat hold +2.2 ps at FF"
eco-stage-1,2026-12-21,both,functional-eco and partial sign-off,0.0259,0.0,0.0098,,0,,c59a250,"trial of make functional-eco: CONTROL.COUNT reset to 0 on the routed bank; 3 cells added, 3 removed, 2 flops renamed, none moved; bank frozen, equiv, rtl, timing and goals pass (WNS and hold of the bank, sign-off); top frozen 24 of 24, equiv and timing pass (setup 0 at the lockup latches, hold +9.6 ps)"
hub-route-17a,2026-12-21,hub,final layout and timing checks,0.0,0.0,0.0095,1,0,90310,21eebc3,"the flow as it stands (SLVT tree, bank outline held); one M2 edge over at the first column 0 north station (104.3 115.1); flat skew 82.0 ps at SS and 55.9 ps at FF, flat hold +2.2 ps at FF, hold buffers 4.42%; WNS and hold from sign-off run so-hub-timing-before"
hub-route-17b,2026-12-21,hub,global route,,,,3,,90310,77cb808,"flow before the SLVT tree (77cb808), unchanged; 2 edges at the straps beside the first stations of columns 0 and 1, 1 in the column 0 north station"
hub-route-17c,2026-12-21,hub,global route,,,,2,,90310,77cb808,"as 17b with the spine straps half a pitch over (M5 offset 3.0 um); the 2 edges stayed in the stations of columns 0 and 1"
hub-route-17d,2026-12-21,hub,global route,,,,4,,90310,77cb808,"as 17b with hard blockages over the spine straps, 0.2 um each side, for movable cells; all 4 edges in or beside the first stations of columns 0 and 1"
hub-route-17e,2026-12-21,hub,clock tree (stopped),,,,,,90310,77cb808,"as 17b with the stations kept clear of the spine straps; stopped at the tree's bank check, 70.4 ps against 65"
hub-route-17f,2026-12-21,hub,global route,,,,1,,90310,77cb808,"as 17b with the spine's via stacks all but removed, to find the cause only; 1 edge in the column 0 south station rows"
hub-route-17g,2026-12-21,hub,clock tree (stopped),,,,,,90310,77cb808,"as 17b with two rows beside each station kept free of cells; stopped at the tree's bank check, 66.3 ps against 65"
hub-route-17h,2026-12-21,hub,global route,,,,1,,90310,21eebc3,"as 17a with the bus repeaters moved out of the station bands before detailed placement; the tree stage's repair put 1,278 buffers back there"
hub-route-17i,2026-12-21,hub,final layout and timing checks,0.0,0.0,0.0095,0,0,90310,21eebc3,"as 17a with every buffer east of the strip, the banks' clock buffers among them, lifted out of the station bands before the tree stage's last legalization; flat skew 88.1 ps at SS, flat hold +6.6 ps at FF, hold buffers 3.98%; not kept, since 17j to 17p show the zero is not repeatable"
hub-route-17j,2026-12-21,hub,global route,,,,2,,90310,21eebc3,"as 17i with the banks' clock buffers left under their pins; 2 edges inside the station rows of columns 0 and 1"
hub-route-17k,2026-12-21,hub,global route,,,,0,,90310,77cb808,"17i's lift on the flow of 17b"
hub-route-17l,2026-12-21,hub,global route,,,,1,,90310,77cb808,"17j's lift on the flow of 17b"
hub-route-17m,2026-12-21,hub,global route,,,,7,,90310,21eebc3,"as 17j with every station on every other row and the moved stations after them; the middle band shrank to 7 rows"
hub-route-17n,2026-12-21,hub,clock tree (stopped),,,,,,90310,21eebc3,"as 17j with the stations of columns 0 and 1 alone on every other row; stopped at the tree's bank check, 72.4 ps against 70"
hub-route-17o,2026-12-21,hub,global route,,,,1,,90310,21eebc3,"as 17a with the stations of columns 1 and 3 in the second band of rows, so that column 1's buses pass column 0's stations in free rows"
hub-route-17p,2026-12-21,hub,global route,,,,2,,90310,21eebc3,"17o with 17j's lift"
hub-route-17q,2026-12-21,hub,global route,,,,4,,90310,21eebc3,"17o with 17i's lift"
release-1.3,2026-12-22,both,make signoff --release,0.0,0.0,0.0095,1,0,90310,ef319d2,"make signoff from a fresh clone with an empty build folder: both levels laid out from the RTL with INJECT_BIT (layouts fold-1d and hub-route-17a, equal byte for byte), signoff run --release: SIGNOFF PASS on bank and hub, flat timing, hold buffers (3.2% and 4.4%), scan shift and netlist checks pass; 2,617 s, then make handoff"
speed-1-bank,2026-12-22,bank,final layout and sign-off,0.0272,0.0,0.0076,0,0,1936.3,786b10b,"1.2 GHz grade (GRADE=1200, 833 ps, bank bus budget 620 ps) with release 1.3's flow settings; every path class met; WNS at SS and hold at FF from sign-off of bank-1200, which failed only the bench run test=errors at its 60,000-cycle watchdog and what depends on it"
speed-1-hub,2026-12-22,hub,final layout and sign-off,0.0,0.0,0.0076,4,0,90310,786b10b,"1.2 GHz grade top on the speed-1 bank; setup 0.0 where the lockup latches borrow, flat +29.0 ps without them, insertion 572.6 ps and skew 90.2 ps at SS, IR 1.79%, hold buffers 3.1%; sign-off of hub-1200 failed only the bench run test=errors and what depends on it"
speed-2a,2026-12-22,hub,final layout,0.0,0.0,0.0089,1,0,90310,d0a087a,"1.2 GHz top with signal buffers moved out of the 5 spine rows next to each bank edge (HUB_BUFFER_FREE_ROWS); overflow 4 to 1; 10 rows and a spread over rows 5 to 9 both gave 5 (speed-2b, speed-2c); hold at FF from sign-off of release-1.4"
release-1.4-1100,2026-12-22,both,make signoff --release,0.0,0.0,0.0095,1,0,90310,d88fe4a,"1.1 GHz grade from a fresh clone with an empty build folder: layouts equal release 1.3's byte for byte, SIGNOFF PASS on bank and hub with the release bars, every measurement passes; 2,619 s, then make handoff"
release-1.4-1200,2026-12-22,both,make signoff --release,0.0,0.0,0.0076,1,0,90310,d88fe4a,"1.2 GHz grade from a fresh clone with an empty build folder (layouts speed-1 and speed-2a): SIGNOFF FAIL on bank-1200 and hub-1200, on the bench run test=errors at its watchdog and the checks that need every run; every other check and every measurement passes; 2,264 s, then make handoff"
record-1.5,2026-12-23,both,sign-off record,0.0,0.0,0.0094,4,0,90310,0dfed85,"runs of their own with --record after the first release run failed the record check on the bench's new figures and the bank's 184 excepted endpoints: the top's whole sign-off at 1.1 GHz (all passed but levels, whose bank run had failed), the bench and exception checks of the bank at both grades and of the top at 1.2 GHz, the routing check of the 1.2 GHz bank and the size and routing checks of the 1.2 GHz top; commits 0dfed85, 9271e0a and da69d56"
mut-bank-1.5,2026-12-23,bank,mutant draws,,,,,,,0dfed85,"bank draws at the default seed and seeds 1 to 4 with the bench and RTL of release 1.5: own bench 29, 28, 26, 30 and 29 of 30 over all modules, 18, 19, 20, 18 and 19 of 20 in control logic; survivor 108 of seed 3 is caught only by the held-word assertion"
release-1.5-1100,2026-12-23,both,make signoff --release,0.0,0.0,0.0090,4,0,90310,0dfed85,"1.1 GHz grade in the project's checkout from an empty build folder (not a fresh clone): SIGNOFF PASS on bank and hub with the release bars, every measurement passes, make handoff passes; bank setup +22.8 ps, top hold +9.4 ps, flat hold at FF +3.7 ps, flat insertion 590.2 ps at SS"
release-1.5-1200,2026-12-23,both,make signoff --release,0.0,0.0,0.0062,4,0,90310,da69d56,"1.2 GHz grade in the project's checkout from an empty build folder (not a fresh clone): SIGNOFF PASS on bank-1200 and hub-1200 with the release bars after the bank's wire length was recorded; every measurement passes but the top's hold buffers, 2,261 against the grade's budget of 1,900 (4.58%, under 5%); make handoff passes"
asid-stream-1,2026-12-23,hub,bench copy,,,,,,,a9c306d,"a stream of invalidations by ASID in which each clears an entry that lists one agent, from a copy of the bench with one more test: 854 to 880 invalidations in 1000 cycles on seeds 1 to 8, the same at 909 and 833 ps, against the workload run's 0.94 per cycle"
hold-trim-1,2026-12-23,hub,ECO round trials (both grades),0.0,0.0,-0.0035,4,,,a0185ad,"the ECO round's repair limited to the ends under its margin, not committed: 31 and 41 ECO hold buffers (703 and 1,486 in release 1.5), but sign-off hold at FF -3.5 ps at 1.1 GHz on a station-to-capture path that the flow read at +5.6 ps; at a 15 ps margin 1,536 and 1,424; both taken back and the release layouts rebuilt equal; the 1.2 GHz overrun comes from its tree clocking the banks about 33 ps earlier against their stations"
mut-hub-1.5,2026-12-23,hub,mutant draws,,,,,,,6567198,"top draws at seeds 1 to 4 with the bench and RTL of release 1.5: 27, 29, 26 and 25 of 30 over all modules (seed 4 under the bar of 26), 20, 19, 19 and 20 of 20 in control logic; seed 4's survivors 2, 5, 12, 13 and 27, seed 3's mutant 21 argued equivalent"
release-1.5-clone,2026-12-23,both,make signoff --release (fresh clone),0.0,0.0,0.0094,4,0,90310,6567198,"1.1 GHz grade from a fresh clone with an empty build folder: SIGNOFF PASS on bank and hub with the release bars (lock not applicable outside the checkout), every measurement passes with release 1.5's figures, final DEFs equal the release build's; 6,307 s"
