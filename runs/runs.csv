run,level,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),utilization (%)
partition-place-1,lane_partition,placement,-109.6,-5751.0,-185.2,,,7477.0,74.8
partition-place-2,lane_partition,placement,-114.9,-12576.0,-194.3,,,7474.2,74.9
partition-place-3,lane_partition,placement,25.5,0.0,-194.3,,,7491.3,75.0
partition-place-4,lane_partition,placement,29.3,0.0,17.5,,,7436.8,74.4
top-place-1,d2d_bist,placement,-2.6,-2.6,22.4,,,6008.6,66.5
top-place-2,d2d_bist,placement,-87.0,-444.0,22.4,,,5994.3,66.5
top-place-3,d2d_bist,placement,18.2,0.0,22.4,,,6002.1,66.5
top-place-4,d2d_bist,placement,10.7,0.0,22.6,,,6020.3,66.5
partition-place-5,lane_partition,placement,17.0,0.0,17.5,,,7458.1,74.6
top-place-5,d2d_bist,placement,-0.3,-0.3,22.6,,,6048.5,66.6
top-place-6a,d2d_bist,placement,-158.8,-4298.4,22.6,,,6030.3,66.6
top-place-6,d2d_bist,placement,-4.9,-67.0,22.5,,,6035.9,66.6
partition-place-6,lane_partition,placement,25.0,0.0,17.6,,,7667.0,76.7
top-place-7a,d2d_bist,placement,-194.0,-4179.8,29.8,,,6086.3,66.6
top-place-7,d2d_bist,placement,3.3,0.0,29.6,,,6061.5,66.6
partition-place-7,lane_partition,placement,25.9,0.0,17.5,,,7489.1,75.0
top-place-8,d2d_bist,placement,-31.0,-89.3,22.5,,,6040.8,66.6
partition-place-rtlfix,lane_partition,placement,28.3,0.0,17.4,,,7450.2,74.6
top-place-rtlfix,d2d_bist,placement,33.3,0.0,22.5,,,6171.0,66.5
partition-cts-1,lane_partition,clock tree,-180.0,-11845.7,-216.9,,,7843.3,78.5
partition-cts-2,lane_partition,clock tree,-103.6,-11464.4,-243.2,,,,
partition-cts-3,lane_partition,clock tree,-95.5,-11189.1,-1.0,,,7842.0,78.4
partition-grt-1,lane_partition,global route (stopped on overflow),,,,32737 gcell edges,,7842.0,78.4
partition-trial168,lane_partition,final (trial outline 168 x 63 um),-93.2,-11005.1,6.7,0,0,7764.7,77.1
top-cts-1,d2d_bist,clock tree,-344.0,-11244.4,-258.8,,,7562.0,67.2
partition-route-2,lane_partition,final (GDS),-11.1,-130.1,0.4,1 track on 1 edge,0,7720,76.8
partition-signoff-1,lane_partition,sign-off (whole),-91.2,,8.6,0,0,7764.4,77.2
top-place-9,d2d_bist,placement,-17.9,-17.9,29.2,,,6131.1,66.3
top-cts-2,d2d_bist,clock tree,0.3,0.0,-30.0,,,6452.2,66.5
top-grt-2,d2d_bist,global route,-22.9,-990.3,-47.1,0 gcell edges short,,7738.7,67.2
top-final-2,d2d_bist,final,-16.6,-3193.4,-42.1,,0,7738.7,67.2
top-cts-3,d2d_bist,clock tree,0.4,0.0,-71.5,,,6378.1,66.4
top-grt-3,d2d_bist,global route,-40.9,-1121.3,-48.4,0 gcell edges short,,7886.1,67.3
top-final-3,d2d_bist,final,-39.6,-111.0,-88.7,,0,7886.1,67.3
top-cts-4,d2d_bist,clock tree,0.1,0.0,-13.2,,,6908.0,66.7
top-grt-4,d2d_bist,global route,-106.9,-32409.0,-34.2,0 gcell edges short,,7933.1,67.3
top-final-4,d2d_bist,final,-53.4,-28961.1,-11.3,,0,7933.1,67.3
partition-signoff-2,lane_partition,sign-off (whole),2.0,0,6.0,0,0,7697,76.6
partition-signoff-3,lane_partition,sign-off (whole): SIGNOFF PASS,2.0,0,6.0,0,0,7697,76.6
top-signoff-timing-4,d2d_bist,sign-off (slack and electrical),-67.4,-40220.0,-16.3,,0,7933.1,67.3
top-final-5,d2d_bist,final,-3.0,-9.5,-33.7,,0,,
top-signoff-timing-5,d2d_bist,sign-off (slack and electrical),2.3,0,-36.5,,0,,
top-grt-6,d2d_bist,global route,-95.4,-2760.8,-47.6,0 gcell edges short,,,
top-final-6,d2d_bist,final,-11.3,-177.9,-42.4,,0,7635.0,67
top-grt-7,d2d_bist,global route,-22.2,-9171.5,-57.3,0 gcell edges short,,,
top-final-7,d2d_bist,final,-14.6,-3807.4,-50.2,,0,,
top-final-8,d2d_bist,final (run 6 rebuilt; identical DEF),-11.3,-177.9,-42.4,,0,7635.0,67
top-signoff-1,d2d_bist,sign-off (whole): SIGNOFF FAIL,-14.8,-28.6,-38.2,0,0,7635,67
partition-signoff-4,lane_partition,sign-off (whole): SIGNOFF PASS,2.0,0,6.0,0,0,7697,76.6
partition-signoff-5,lane_partition,sign-off (whole): SIGNOFF PASS,2.0,0,6.0,0,0,7697,76.6
top-signoff-2,d2d_bist,sign-off (whole): SIGNOFF OPEN,-14.8,-28.6,-38.2,0,0,7635,67
top-eco-1,d2d_bist,ECO (SRAM clock leaves) and final,-11.3,-177.9,-42.4,,0,7635.0,67
top-eco-1-repairs,d2d_bist,ECO with setup and hold repair (not kept),-6.3,-193.9,-42.7,,0,,
partition-phy-pins,lane_partition,final (flow),8.1,0,8.1,0,0,7788.5,77.0
timer-compare,d2d_bist,final timing as sign-off times it (sixth routing; views from the final extraction),-13.6,-25.6,-39.3,,,,
partition-signoff-6,lane_partition,sign-off (whole): SIGNOFF PASS,8.2,0,7.4,0,0,8017,80.9
top-phy-pins-9,d2d_bist,final (flow; sign-off's extraction and timing),3.4,0,-15.8,0,0,8199,67.3
top-signoff-3,d2d_bist,sign-off (whole): SIGNOFF FAIL,3.4,0,-15.8,0,0,7819,67.3
top-phy-pins-10,d2d_bist,final (flow; sign-off's extraction and timing),-82.6,-3412.7,1.8,0,0,,
top-phy-pins-11,d2d_bist,final (flow; sign-off's extraction and timing),8.1,0,9.6,0,0,,
partition-signoff-7,lane_partition,sign-off (whole): SIGNOFF PASS,8.2,0,7.4,0,0,8017,80.9
top-signoff-4,d2d_bist,sign-off (whole): SIGNOFF PASS,8.1,0,9.6,0,0,7698,67.3
top-phy-pins-10-routed-repair,d2d_bist,routed-timing repair on run 10's ECO database (router's extraction; not kept),-54.4,-2628.8,5.1,,,,
reset-random-start,d2d_bist,bench on the RTL from random starts (reset_lrst 600; reset_sbrst reset_rx resets_all 200 each),,,,,,,
handoff-2,d2d_bist,hand-off views and model check of run 11's layouts,,,,,,,
handoff-3,d2d_bist,hand-off models of run 11 with the LO gate arc disabled: model check passes at SS TT FF,,,,,,,
release-1.0,lane_partition,make signoff --release from a clean checkout of 73d98e3: SIGNOFF PASS (release),8.2,0,7.4,0,0,8017,80.9
release-1.0,d2d_bist,make signoff --release from a clean checkout of 73d98e3: SIGNOFF PASS (release),8.1,0,9.6,0,0,7698,67.3
clock-insertion-1,d2d_bist,clock insertion of run 11 on the flat hand-off design (HI LO SHIFT at SS TT FF),,,,,,,
ci-64d2547,both,.ci/run on a clean clone of 64d2547: 5 of 5 steps pass in 53 min,,,,,,,
ci-73d98e3,both,.ci/run on a clean clone of 73d98e3: 5 of 5 steps pass in 55 min,,,,,,,
outline-1.1-run1,d2d_bist,global route on the 1.1 outline with the 1.0 trunk (skew 115.0 ps at global route),11.1,0,6.6,0,,,
outline-1.1-run2,d2d_bist,global route with trunk repeaters and sized column delays (skew 107.0 ps at global route),6.3,0,-1.0,0,,,
outline-1.1-run3,d2d_bist,global route with column buffers sized too (skew 102.0 ps; setup repair undone; not kept),-186.0,-6669.3,7.4,0,,,
outline-1.1,lane_partition,final (flow; sign-off's extraction and timing) on the 84.00 x 127.98 um outline,10.8,0,7.5,0,0,8087,77.3
outline-1.1,d2d_bist,final (flow; sign-off's extraction and timing) of run 2 on the 716.208 x 256.50 um outline,14.7,0,7.8,0,0,7986,67.1
partition-1.1-record,lane_partition,sign-off (whole) with --record on the 1.1 layout: SIGNOFF PASS,10.8,0,7.5,0,0,8039,77.3
handoff-4,both,hand-off of the 1.1 layouts with models in HI LO SHIFT at SS TT FF: 18 of 18 model checks pass,,,,,,,
top-1.1-record,d2d_bist,sign-off (whole) with --record on the 1.1 layout: SIGNOFF PASS,14.7,0,7.7,0,0,7601,67.1
ci-344befb,both,.ci/run on a clean clone of 344befb: 5 of 5 steps pass in 86 min (beside the top's sign-off),,,,,,,
outline-1.1-partition-skew25,lane_partition,final with the tree's skew bound at 25 ps instead of 40 (clock check unchanged: LCLK 257.0 ps and skew 49.6 ps; not kept),,,,,,,
release-1.1,lane_partition,make signoff --release from a clean checkout of dbb2333: SIGNOFF PASS (release),10.8,0,7.5,0,0,8039,77.3
release-1.1,d2d_bist,make signoff --release from a clean checkout of dbb2333: SIGNOFF PASS (release),14.7,0,7.7,0,0,7601,67.1
ci-9ca951a,both,.ci/run on a clean clone of 9ca951a: 5 of 5 steps pass in 68 min (both final DEFs as release-1.1),,,,,,,
repairs-1,lane_partition,final (RTL of 90003b0; flow timing at SS in HI),-9.1,-483.2,7.2,,,,
repairs-1,d2d_bist,final timing of HI at SS only (stopped),-0.9,-0.9,,,,,
repairs-eco-area,lane_partition,ECO trial: router setup repair at 20% of area per 1% of period; no cell changed (router timer -14.4 ps); not kept,,,,,,,
repairs-2,lane_partition,final (saturation test from wide ANDs; 9263bd1),-7.2,-329.0,6.6,,,,
repairs-2,d2d_bist,final (phy_rx into the partitions),-1.1,-13.9,7.1,,,,
repairs-3,lane_partition,final with the ECO bypassing 154 delay-line hold pads,-5.2,-104.6,6.6,,,,
repairs-4,lane_partition,final with 254 pads bypassed (delay lines and input registers),-2.6,-8.6,6.6,,,,
repairs-4,d2d_bist,final,19.2,0,7.1,,,,
repairs-5,lane_partition,final with 294 pads bypassed (7627891): flow timing,3.6,0,4.8,,0,8028,76.9
repairs-5,d2d_bist,final: flow timing,18.3,0,8.8,,0,,67.2
repairs-5-signoff,lane_partition,whole sign-off (plain) on the design and flow files of 7627891: 27 passed; record failed on excepted_endpoints (46780 against 46736),3.6,0,4.8,,0,8028,76.9
repairs-5-record,lane_partition,whole sign-off with --record on the design and flow files of 7627891: SIGNOFF PASS (27 passed; record N/A),3.6,0,4.8,,0,8028,76.9
repairs-5-top-partial,d2d_bist,partial sign-off (--only) on the design and flow files of 7627891: slack 63 of 63 and 11 more checks passed; crossings 14 of 14 in a run of its own after 80b5a8c; not a sign-off; the slacks given are setup in LO at SS and hold in SHIFT at FF (the worst are in repairs-5-top-record),19.3,0,9.7,,,,
handoff-5,both,hand-off of the repairs-5 layouts (clone at 4a8131a) with models in HI LO SHIFT at SS TT FF: 18 of 18 model checks pass (partition within 0.78 ps and top within 3.76 ps),,,,,,,
rebuild-5,both,make final views THREADS=4 in a clean clone at 4a8131a: both final DEF and GDS and the partition's views byte for byte those of repairs-5 (49 min),,,,,,,
repairs-5-top-record,d2d_bist,whole sign-off with --record on the design and flow files of 7627891 (checkout 4a8131a): SIGNOFF PASS (29 passed; record N/A),18.3,0,8.8,,0,7716,67.2
prbs-seed-1,lane_partition,final (b9008d7): flow timing; error counters of checkers 2 and 12 in a longer form after synthesis,-80.8,-4137.7,5.7,,0,,
prbs-seed-2,lane_partition,final with phy_rx untimed in synthesis (0c768ca): flow timing; die 84.00 x 129.60 um over its goal,8.8,0,2.8,,0,,
prbs-seed-2,d2d_bist,final (0c768ca): flow timing; die 716.208 x 258.66 um over its goal,13.3,0,10.0,,0,,
prbs-seed-2-record,lane_partition,whole sign-off with --record on prbs-seed-2: 26 passed; goals failed (die_area_um2 10886 against 10800); not a sign-off,8.8,0,2.8,,0,,
prbs-seed-3,lane_partition,final with the height held to the die area goal (d87aace): flow timing,11.5,0,6.2,,0,,
prbs-seed-3,d2d_bist,final (d87aace): flow timing; phy_tx_m4[26] misses at HI SS,-2.8,-2.8,9.4,,0,,
prbs-seed-4,lane_partition,final with LVT inverters ahead of phy_tx (ac63bcd): flow timing,11.5,0,6.2,,0,,
prbs-seed-4,d2d_bist,final (ac63bcd): flow timing,5.9,0,9.4,,0,,
prbs-seed-4-record,lane_partition,whole sign-off with --record on the design and flow files of ac63bcd: SIGNOFF PASS (27 passed; record N/A),11.5,0,6.2,,0,8053,77.1
prbs-seed-4-top,d2d_bist,whole sign-off with --record on the design and flow files of ac63bcd: 28 passed; levels failed (started before the partition's run had passed) so power and ir left out the partitions; not a sign-off; figures not kept in signoff.csv,5.9,0,9.4,,0,7620,67.2
prbs-seed-4-top-levels,d2d_bist,partial sign-off (--only levels) after prbs-seed-4-record: levels passed; not a sign-off,,,,,,,
prbs-seed-2-top,d2d_bist,whole sign-off with --record on prbs-seed-2 stopped after its first checks once the die (716.208 x 258.66 um) was found over its goal; not a sign-off,,,,,,,
prbs-seed-4-top-record,d2d_bist,whole sign-off with --record on the design and flow files of ac63bcd after prbs-seed-4-record had passed: SIGNOFF PASS (29 passed; record N/A); IR 1.55%/1.61%; 695.6 mW,5.9,0,9.4,,0,7620,67.2
