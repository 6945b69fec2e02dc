Target,Required,"Frozen, \*_release13s_frozen","1.0, \*_release13s_eco","1.1, top_release13s_status","1.2 at 0.625 ns, \*_release13s","1.3, \*_release13s_spare","1.4, \*_fix_record"
"Setup slack, SS, 5% OCV, 20 ps",>= 0 ps at 0.689 ns (1.2 at 0.625 ns),+47.5 / +27.8,+9.0 / +27.2,+27.1,+19.6 / +19.1,+9.0 / +27.3,+9.0 / +27.3
"Hold slack, SS, 8 ps",>= 0 ps,+19.8 / +37.4,+21.9 / +38.9,+38.9,+26.7 / +20.5,+21.9 / +38.9,+21.9 / +38.9
"Hold slack, TT",>= 0 ps,+11.9 / +21.5,+14.0 / +21.5,+21.5,+16.2 / +11.6,+14.0 / +21.5,+14.0 / +21.5
"Hold slack, FF",>= 0 ps,+8.4 / +8.8,+7.9 / +13.2,+12.0,+9.9 / +9.1,+7.9 / +12.1,+7.9 / +12.1
Modes,"func, shift",both pass,both pass,both pass,both pass,both pass,both pass
Flat timing [check-flat],>= 0 ps,"setup +41.6 SS, hold +6.2 FF","setup +5.9 SS, hold +8.0 FF","setup +5.9 SS, hold +8.0 FF","setup +10.0 SS, hold +9.8 FF","setup +5.9 SS, hold +8.0 FF","setup +5.9 SS, hold +8.0 FF"
"Kit-update barred cells [check-forecast, check-eco-banned]",none from 1.0 on,"12,429 / 747 (forecast)",0 / 0,0,0 / 0,0 / 0,0 / 0
ID register [bench],a new value for each release from 1.3 on,0x41525301,0x41525301,0x41525301,0x41525301,"0x41525303, bits 7:0 in metal [check-spare-flip]","0x41525304, bits 2:0 moved in metal [check-fix-flip]"
Spare cells [check-spare],grid of about 30 um and dense blocks,none,none,none,none,"401 / 1,525","401 / 1,525, of which 29 / 6 taken"
Throughput [bench],4 pixels/cycle,4.0 (test=workload),4.0,4.0,4.0,4.0,4.0
"Latency, read slot to east edge [check-latency]","fixed, equal, <= 15","15 cycles, every lane and row",RTL unchanged,"15 cycles, patched bench",15 cycles,"15 cycles, patched bench","15 cycles, patched bench"
Testbench [bench],every run passes,pass,pass,pass,"pass, strips at 0.625 ns with the grade's bench patch",pass,"pass, with top_rows and cfg_stop"
SLVT share [check-slvt],<= 35%,29.6% / 10.1%,17.1% / 9.8%,9.8%,25.9% / 17.3%,17.0% / 9.0%,17.0% / 8.9%
Floorplan utilization [check_floorplan],sized at 63% / 62%,62.0% / 61.9%,outline kept,outline kept,63.58% (open) / 61.96%,outline kept,outline kept
"Die, fixed at RTL freeze [goals, frozen]","rectangle, area goal","150.498 x 109.620 um (16,498 um2) / 639.522 x 178.740 um (114,308 um2)",same (frozen check),same (frozen check),"same, top pins and order as 1.1 (frozen check)",same (frozen check),same (frozen check)
Channels between lanes [check_floorplan],<= 12 um,11.07 um,same,same,same,same,same
Routing layers [routing],"lane M1-M6, top M1-M7","M2-M6 / M2-M7, grid M7-M9",same,same,same,same,same
"Static IR drop, VDD, VSS","lane 1.0%, top 2.0%","0.84%, 0.77% / 1.19%, 1.50%","0.84%, 0.77% / 1.21%, 1.52%","1.21%, 1.52%","0.93%, 0.84% / 1.32%, 1.66%","0.84%, 0.77% / 1.21%, 1.52%","0.84%, 0.77% / 1.21%, 1.52%"
DRC / LVS,no error beyond a stock block's,"pass / pass (36 of 176, 231 of 1,152 windows)",pass / pass,pass / pass,pass / pass,pass / pass,pass / pass
"Power, workload",--,116.2 / 490.6 mW (4.29 W/mm2),117.6 / 496.5 mW,496.5 mW,128.4 / 542.5 mW,117.6 / 496.5 mW,117.6 / 496.5 mW
Synthesized cells [size],"plan 70,000 / 20,000","33,573 / 7,432",same netlist,"7,482 (patched reference)","34,438 / 7,571","same lane netlist / 7,658 (patched reference)","34,521 (patched lane as the frozen one) / 7,488 (patched reference)"
"Placed cells, no fill or taps","about 300,000 in all","40,786 / 15,024 (178,168 in all)","52,235 / 16,079 (225,019 in all)","16,102 (225,042 in all)","42,400 / 15,526 (185,126 in all)","52,636 / 17,684 (228,228 in all)","52,636 / 17,684 (228,228 in all), none added"
