run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
partition_place_1,3013870+wip,ncr_partition,place,-1.179,,,0.195,,326485,21035,every failing path starts at cfg_dead_mask; hold and TNS not read
partition_place_2,3013870+wip,ncr_partition,place,0.082,0.000,0.213,0.195,,326153,21123,register paths only; 1 of 60 capture registers per channel outside it
partition_place_3,2c8686f+wip,ncr_partition,place,0.060,0.000,,,,,,capture registers held in their channels; two chains of 1276 and 1275 flops; floorplan check PASS
partition_cts_1,2c8686f+wip,ncr_partition,cts,0.028,0.000,-0.071,,,,,SRAM clock lead 0.822 ns slow and 0.430 ns fast; hold stops on cfg_dead_mask (RSZ-0064)
partition_route_1,2c8686f+wip,ncr_partition,global route,,,,2853,,,,failed GRT-0116; nets crossing the macro column; 433 on the probe after the channel fixes
partition_place_4,2c8686f+wip,ncr_partition,place,-1.702,-51.447,0.284,,,332688,21910,473 channel cells moved to the channel ends after repair; SRAM input paths then miss; not repaired before the tree
partition_place_5,22299e1+wip,ncr_partition,place,0.075,0.000,0.280,0.100,,332081,21898,channel cells judged by pin location and repaired after each move; floorplan check PASS; views written from this database
partition_place_6,22299e1+wip,ncr_partition,place,0.153,0.000,0.302,0.100,,331268,21825,tie cells of channel pins held on the channel rows; nets leaving channel 0 fell from 329 to 226; floorplan check PASS
top_place_1,0736134+wip,ncr_top,floorplan,,,,,,1133394,70066,stand-in partition abstract; pin placer crash and grid joins fixed; hub fence with the first sorter failed its density check
top_place_2,0736134+wip,ncr_top,place,,,,,,,,stand-in partition abstract; GPL-0307 with fence regions; RSZ-0169 on the platform's macro Liberty; DPL-0017 on fenced cells
top_place_3,656772e+wip,ncr_top,place,-6.034,-4151.029,0.144,,,1038760,56345,stand-in partition abstract; before timing repair; worst paths FIFO to crossbar arbiter to another link's aligner in one cycle
top_place_4,579b960+wip,ncr_top,place,-0.101,-0.159,0.197,0.099,,1123299,59178,real partition abstract; pipelined top and link pins on the notch edges; worst path a counter carry in ncr_counters
synthesis_1,90c0f40,ncr_partition,synth,,,,,,242209,15323,cells without ABC buffers; 2551 flops; 73 clock gates
synthesis_1,9280e31,ncr_top,synth,,,,,,,41756,cells without ABC buffers; partitions as black boxes
partition_cts_2,22299e1+wip,ncr_partition,cts,0.057,0.000,0.050,,,,,tree on partition_place_6; SRAM clock lead 0.799 ns slow and 0.226 ns fast; repair moved nothing out of the channels
partition_route_2,22299e1+wip,ncr_partition,final,-0.672,-2.698,0.032,0,0,,,zero overflow and zero routing and antenna violations; setup misses on in_eta to dead_row_padded after hold repair on the shared select
partition_place_7,c479b68,ncr_partition,place,-0.406,-1.291,0.257,,,330050,21616,first placement with clock gates from synthesis; seed issue loop through the candidate search misses; floorplan check PASS
partition_cts_3,c479b68,ncr_partition,cts,-0.400,-1.740,0.050,,,,,mask inputs on sg13g2_dlygate4sd3_1 and hold repair kept off the eta row select; seed issue loop still misses
partition_route_3,c479b68,ncr_partition,final,0.023,0.000,0.044,0,0,361440,,eta row select closed (0.296 ns setup) with hold kept on the mask pins; seed issue loop at 0.023 ns on nominal RC and -0.339 ns at sign-off
partition_scan_1,c479b68,ncr_partition,final,,,,,,,,2551 flops in two chains; scan shift through both chains passes on the final netlist; a cut chain fails
partition_route_4,e092a29,ncr_partition,grt,0.018,0.000,-0.002,0,,,,stopped before detailed route; 390 port buffers; free-entry search of the seed queue now the worst path
partition_route_5,70bf1e8,ncr_partition,final,-0.150,-0.150,0.071,0,0,370580,,flow extraction; sign-off -0.543 ns on in_eta[0] to dead_row_padded and 13 slew pins; ECO on the routed database abandoned (DRT-1010)
top_place_5,6eeea69+wip,ncr_top,place,-1.673,-55.517,0.200,,,1150386,60797,routed partition abstract; four top chains stitched (10895 flops and no lockup latch); scan enable tree built by location; counter carry in ncr_counters after fence legalization
top_cts_1,6eeea69+wip,ncr_top,cts,-2.131,-222.110,-0.035,,,,,register trees at 6.49 ns slow; partition trunk and SRAM branch balanced to 1.385 and 0.8 ns leads; s_axi_aclk matched to clk; 2180 hold buffers; counter carries miss
top_route_1,6eeea69+wip,ncr_top,global route,,,,213783,,,,overflow before extra rounds; spine too low for the horizontal wiring; 392 cells in margin rows reached only across partitions; not detail routed
partition_route_6,e4f5fbc,ncr_partition,final,0.453,0.000,0.073,0,0,371730,,flow extraction; sign-off -0.102 ns (entry_valid to an SRAM mask pin) and one antenna net at ratio 252
top_place_6,6eeea69+wip,ncr_top,place,-1.153,-51.218,0.195,,,1145790,60714,spine 250 um (die 5624.64 by 2812.32); margin rows beside partitions removed; pins inside the L; counter carry still spread over the register fence
top_cts_2,6eeea69+wip,ncr_top,cts,-3.534,-575.557,0.028,,,,,register trees at 4.76 ns slow; all branches within 0.08 ns but partition 2 at 0.115; 2084 hold buffers; 316 of the failing endpoints are counter bits
top_route_2,6eeea69+wip,ncr_top,global route,-3.800,,-0.510,72511,,,,5 extra rounds; a third of the overflow in one 250 um tile at the register fence; repair stopped after 13 min
top_place_7,6eeea69+wip,ncr_top,place,0.068,0.000,0.196,,,1127256,59765,RTL of a15433b; register fence removed; last legalization moves 12 um at most; counters no longer among the worst paths
top_cts_3,6eeea69+wip,ncr_top,cts,-0.193,-0.351,0.043,,,,,RTL of a15433b without register fence; branches within 0.08 ns at slow; 2009 hold buffers; worst path a crossbar clock gate enable
partition_route_7,747b139,ncr_partition,final,0.827,0.000,0.070,0,0,374340,,flow extraction; sign-off +0.434 ns setup and +0.065 ns hold; SIGNOFF PASS
partition_scan_2,747b139,ncr_partition,final,,,,,,,,2551 flops in two chains; scan shift through both chains passes on the final netlist of partition_route_7
partition_signoff_2,3922fa9,ncr_partition,signoff,0.434,0.000,0.065,0,0,374340,15949,whole signoff run --record on partition_route_7: SIGNOFF PASS
top_route_3,6eeea69+wip,ncr_top,global route,-0.114,,-0.035,6,,,,RTL of a15433b; overflow 308 after 5 rounds then 5 and 6 with 20 rounds; repair on global-route RC; antenna repair stopped in incremental rerouting; no grt.odb
top_cts_4,6b2539e,ncr_top,cts,-0.271,-0.542,0.043,,,,,first top tree on the signed-off partition's views (latency 1.500 ns slow); partition leads 1.445 to 1.539 ns; SRAM lead 0.790 ns
top_route_4,6b2539e,ncr_top,global route,-0.59,,-0.55,1,,,,signed-off partition views; overflow 1 after 20 rounds; repair left 196 setup and most of 735 hold endpoints; GRT-0232 in the reroute after 243 jumpers and 160 diodes; no grt.odb
top_route_5,a12cdd5,ncr_top,final,-0.939,-9.388,-0.299,2,0,1336900,,first top GDS; on run 4's tree; global route -0.225/-0.068 ns after repair; flow extraction figures; sign-off -1.573 ns setup and -0.208 ns hold (top_signoff_1); 2 antenna nets left
top_cts_5,8648a01,ncr_top,cts,-0.076,-0.076,0.039,,,,,clock gates skewed: 114 delay cells ahead of 19 gates; 3188 hold buffers
top_route_6b,8648a01,ncr_top,global route,-0.135,-0.165,-0.128,36,,,,on top_cts_5 at nominal capacitance and 0.5 ns margin; not routed (tree to be rebuilt); run 6 (x1.25) stopped
top_cts_6,8648a01,ncr_top,cts,-0.027,-0.057,0.041,,,,,clock wires estimated on Metal4 RC; branch leads 1.460-1.532 ns (partitions) and 0.852 ns (SRAMs) slow; 98 gate delay cells; 1755 hold buffers
top_signoff_1,a12cdd5,ncr_top,signoff,-1.573,,-0.208,,0,1336900,,whole signoff run on top_route_5: FAIL on slack electrical clocks antenna ir(feed points) record; DRC and LVS clean; power 191.55 mW
flat_timing_2,99128a5,ncr_top,final,-1.573,,-0.147,,,,,flat timing on top_signoff_1's netlists and extraction; every driver annotated
top_scan_2,8648a01,ncr_top,final,,,,,,,,scan shift through 12 chains (21087 flops) and four-state check pass on top_route_5's routed netlist
top_route_7,8648a01,ncr_top,final,-0.220,-1.214,-0.289,28,0,,,on top_cts_6; global route -0.719/-0.237 ns on x1.25 capacitance; 0 route violations and 0 antennas after two diode rounds; flow extraction figures
top_signoff_2,56aaf0f,ncr_top,signoff,-0.798,,-0.246,,,,,"signoff --only timing,antenna on top_route_7: setup 20 endpoints; clk port skew 1.415 ns from gated stub-queue port registers; antennas and fanout clean"
partition_signoff_3,faed11a,ncr_partition,signoff,,,,,,,,whole signoff run on the partition rebuilt on a new machine: antenna (1 net at ratio 236) and clocks (372 ps slew at typ on one register hung on an upper tree net) failed; stopped in DRC
partition_route_8,90c162e,ncr_partition,final,0.550,0.000,0.060,0,0,370562,,flow extraction; leaf spread (15 buffers) and two diode rounds; no antenna left
partition_signoff_4,90c162e,ncr_partition,signoff,0.215,0.000,0.063,0,0,370562,15949,whole signoff run --record on partition_route_8 in make signoff: SIGNOFF PASS; power 33.39 mW
top_cts_7,90c162e,ncr_top,cts,-0.058,-0.095,0.017,,,,,fitted RC; root buffers at clk and s_axi_aclk; 288 leaf spread buffers; 4 port-register gates kept; 26 gates skewed (10 by tree taps); 1748 hold buffers
top_route_8,90c162e,ncr_top,final,-0.127,-0.473,-0.147,35,0,,,fitted RC; global route +0.187/-0.123 ns; 0 route violations and 0 antennas after two diode rounds; final taken from detailed routing (TOP_FINAL_SOURCE=route on 22e22aa); flow extraction equals sign-off's slack
top_eco_1,90c162e,ncr_top,eco,0.058,0.000,0.050,,870704,,,"repairs on sign-off's parasitics (93 DRV buffers, 12 resized, 4 hold buffers) reached +0.058/+0.050 ns; detailed route read 870704 violations after its first pass (wires rewritten by extraction in the same session); stopped"
top_scan_3,22e22aa,ncr_top,final,,,,,,,,scan shift through every chain and the four-state reset check pass on top_route_8's routed netlists (make top-scan-sim and xcheck-netlist)
flat_timing_3,22e22aa,ncr_top,final,-0.127,,-0.147,,,,,flat timing on top_signoff_3's netlists and extraction with partition_route_8 in every copy: fails as sign-off's slack; paths across the partitions' edges meet setup and hold (worst hold +0.080 ns at fast); top-check passes
top_eco_2,22e22aa,ncr_top,eco,0.056,0.000,-0.033,,0,,,extraction in its own session: no extended wire; incremental route 2681 violations to 0 and one diode round; flow extraction after the ECO +0.056/-0.033 ns
top_signoff_4,22e22aa,ncr_top,signoff,-0.005,,-0.033,,,,,"signoff --only timing,antenna,routing on top_eco_2's layout: setup -0.005 ns on 1 port path, hold -0.033 ns on 1 scan path at fast, 7 scan_mode pins over the slew limit; antennas clean"
top_eco_3,886c0fc,ncr_top,eco,0.056,0.000,-0.032,,0,,,scan_mode case analysis lifted for the design repair: 95 DRV buffers; incremental route 2861 violations to 0 and one diode round
top_signoff_5,886c0fc,ncr_top,signoff,-0.007,,-0.032,,,,,"signoff --only timing,antenna,routing on top_eco_3's layout: setup -0.007 ns on 1 stub_ready path, hold -0.032 ns on 1 scan path at fast, no slew miss, antennas clean"
top_signoff_3,22e22aa,ncr_top,signoff,-0.127,,-0.147,,0,1345690,41744,whole signoff run on top_route_8 without its ECO: FAIL on slack (9 setup and 42 hold endpoints) electrical (7 scan_mode slew pins) clocks (s_axi_aclk port skew 0.633 ns) and stale pending rows; DRC LVS routing IR (0.225%) power (187.19 mW) bench mutants coverage pass
top_cts_8,077e4e4,ncr_top,cts,-0.074,-0.090,0.017,,,,,late port registers' leaf buffers fed from earlier tree nets (7 fed; 2 kept); 17 input pin buffers; 7 port-register delay cells; placement parasitics on the fitted RC
top_route_9,077e4e4,ncr_top,route,-0.351,-3.188,-0.145,25,0,,,global route +0.002/-0.123 ns (fast hold); detailed route 0 violations; figures from the ECO stage's extraction of route.odb
top_eco_4,077e4e4,ncr_top,eco,-0.110,-0.291,0.067,,0,,,ECO margins 0.1/0.12 ns: repaired to +0.110/+0.120 ns estimated; final extraction -0.110 ns on 3 crossbar endpoints behind hold buffers of a scan path; hold +0.067 ns fast
top_eco_5,c27f84e,ncr_top,eco,0.070,0.000,0.075,,0,,,"three ECO rounds on top_route_9 (round 1 on dbd4963, rounds 2 and 3 run separately, see its record): flow extraction -0.128, -0.055 and +0.070 ns setup; hold +0.075 ns fast; 0 route violations and 0 antennas after each"
top_signoff_6,c27f84e,ncr_top,signoff,-0.055,,0.027,,,,,"signoff --only timing,antenna,routing and --only clocks on the layout of top_eco_5's second round: setup -0.0547 ns on 2 crossbar endpoints (flow -0.055), hold +0.027 ns at fast on a link input port, no slew or load miss, port skew within for all three clocks (s_axi_aclk 0.480 ns), clock slew 85.0 ps typ"
top_signoff_7,c27f84e,ncr_top,signoff,0.070,,0.027,,0,1377000,41744,"whole signoff run on the layout of top_eco_5's third ECO round: slack clocks electrical routing antenna power IR mutants pass; LVS fails on 1 short (_0427_ with net25709, present since detailed routing); DRC passes; power 187.39 mW; IR 0.224%; SIGNOFF FAIL on lvs only"
flat_timing_4,c27f84e,ncr_top,final,0.070,,0.027,,,,,"flat timing on top_signoff_7's netlists and extraction with partition_route_8 in every copy: FLAT PASS in both modes at three corners; bad input fails as it must"
top_scan_4,c27f84e,ncr_top,final,,,,,,,,"scan shift through all 12 chains (21087 flops) and the four-state reset check pass on the third ECO round's routed netlist; top floorplan checks pass"
top_lvs_1,89b7602,ncr_top,route,,,,,,,,"the LVS short of top_signoff_7 (_0427_ with net25709) is gone once only those two nets are routed again on the same layout (signoff --only lvs passes every item); the shape that made it was not found"
synthesis_2,fa20706,ncr_partition,synth,,,,,,,15955,"Liberty cache for ABC disabled: one netlist for cold, warm and disabled runs (7ad72a95); the top's netlist unchanged byte for byte"
partition_route_9,fa20706,ncr_partition,final,0.308,0.000,0.052,0,0,369007,,"release run of fa20706; global route, final extraction and views on the RC fitted to sign-off's extraction; flow final within 10 ps of sign-off"
partition_signoff_5,fa20706,ncr_partition,signoff,0.298,0.000,0.052,0,0,369007,15949,"whole signoff run --record in the release run's make signoff: SIGNOFF PASS; power 33.47 mW; IR 0.108%"
partition_release_1,e506ca6,ncr_partition,signoff,0.298,0.000,0.052,0,0,369007,15949,"signoff run --release on partition_route_9 (flow files of fa20706): SIGNOFF PASS, 30 passed, record 16 of 16; the kit's extra DRC rules not run by the command at this size"
top_cts_9,fa20706,ncr_top,cts,-0.084,-0.098,0.044,,,,,"release run of fa20706; tree on the rebuilt partition's views (latency 1.741 ns slow); 18 pin buffers, 18 port feeds, 7 port delay cells"
top_route_10,fa20706,ncr_top,route,0.032,0.000,-0.056,12,0,,,"release run of fa20706; global route figures; detailed route 0 violations and 0 antenna nets after two antenna rounds"
top_eco_6,fa20706,ncr_top,eco,0.028,0.000,0.042,,0,,,"release run of fa20706, three ECO rounds in one make: extracted -0.264, +0.045, +0.041 ns setup before each round; final flow extraction +0.028/+0.042 ns"
top_signoff_8,e506ca6,ncr_top,signoff,0.107,,0.042,,0,1377100,,"release run of fa20706 (flow files), whole signoff run --record: SIGNOFF PASS; DRC 8672 s; power 188.31 mW; IR 0.2525%; make signoff PASS with every project step (401 min)"
partition_route_10,f443863,ncr_partition,final,0.198,0.000,0.073,0,0,367501,,"rebuild of the release commit's flow on a replaced machine: same netlist as partition_route_9, another placement (global placement does not repeat at 8 threads, synthesis_3); flow final equals sign-off to the picosecond"
partition_signoff_6,f443863,ncr_partition,signoff,0.198,0.000,0.073,0,0,367501,15949,"whole signoff run --record on partition_route_10: SIGNOFF PASS; power 33.23 mW; IR 0.1375%; clock slew 115.8 ps"
partition_release_2,f443863,ncr_partition,signoff,0.198,0.000,0.073,0,0,367501,15949,"signoff run --release on partition_route_10: SIGNOFF PASS, 30 passed, record 16 of 16 against partition_signoff_6"
synthesis_3,f443863,ncr_partition,synth,,,,,,,18231,"partition netlist hangs on how Yosys is started (HOME under /tmp: 15 runs, 15 netlists; login shell: 27 runs, one); top netlist one in every case; make synth-repeat fails (listed miss)"
top_route_11,f443863,ncr_top,route,0.033,0.000,-0.080,21,0,,,"rebuild of the release commit's flow on a replaced machine, on partition_route_10; global route figures; detailed route 0 violations, 0 antenna nets"
top_eco_7,f443863,ncr_top,eco,0.049,0.000,0.049,,0,,,"rebuild, three ECO rounds in one make: extracted -0.391, -0.228, +0.063 ns setup before each round; final flow extraction +0.049/+0.049 ns"
top_signoff_9,f443863,ncr_top,signoff,0.049,,0.049,,0,1371864,41744,"signoff run --release on the rebuild (top_eco_7): SIGNOFF PASS, 31 passed, record 16 of 16 against top_signoff_8; power 186.32 mW; IR 0.2413%; clock slew 122.8 ps; kit's extra DRC rules not run by the command at this size"
repeat_1,e6bd0e9,both,repeat,,,,,,,,"build repeats byte for byte: sort after splitnets, fixed environment, 64-byte-aligned allocator, stage folder of fixed path length, handle sorts by database id, fixed thread counts; make synth-repeat fails on the 1.0 flow and passes; second clean build equals the release run: partition at every stage, top up to the second ECO round (run in progress)"
top_floorplan_check_2,e6bd0e9,ncr_top,floorplan,,,,,,,,"top floorplan checks on the floorplan database in CI (make ci-top-floorplan, 25 s), fence check added; three bad settings fail as they must; fenced cells outside their strips on the placed top (review F34)"
partition_route_11,e6bd0e9,ncr_partition,final,0.022,0.000,0.063,0,0,368200,,"release 1.1 run; new netlist and channel order; global route read setup 0.36 ns above extraction; flow final equals sign-off to the picosecond; second clean build equal byte for byte"
partition_signoff_7,e6bd0e9,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"whole signoff run --record in the release 1.1 run's make signoff: SIGNOFF PASS, 28 passed; power 33.24 mW; IR 0.234%; clock slew 102.1 ps; port skew 0.163 ns"
top_route_12,e6bd0e9,ncr_top,route,-0.046,-0.046,-0.104,89,0,,,"release 1.1 run, in progress: global route figures after repair; detailed route 0 violations, 0 antennas; ECO rounds repair setup to -0.193 and -0.238 ns only (-0.313 before round 3; stub_ready to an early stub queue clock gate); second clean build equal through the second ECO round"
partition_release_2,a2fe219,ncr_partition,signoff,0.022,0.000,0.063,0,0,368198,15930,"signoff run --release on the release 1.1 run's partition (partition_route_11, flow files of e6bd0e9): SIGNOFF PASS, 29 passed, record 16 of 16; the kit's extra DRC rules not run by the command at this size"
top_eco_8,a2fe219,ncr_top,eco,-0.164,-0.395,0.074,0,0,,,"release 1.1 run's ECO again from route.odb with the port reference chosen on the extraction: rounds from -0.093, -0.138, -0.178 ns (estimates +0.005, -0.011, -0.016); final extraction -0.164 ns; trials E1 to E5 of the weak rebuffer removal, clock sink and gate buffers on its layouts"
top_signoff_10,a2fe219,ncr_top,signoff,-0.160,-0.351,0.074,0,0,1398000,,"signoff run --record on top_eco_8's layout: SIGNOFF FAIL, 27 passed; setup -0.160 ns (stub_ready to u_stub_queue/head_valid, 9 endpoints), clock slew 164.2 ps at typ on one register; DRC, LVS, IR, power, mutants pass; project top steps pass"
top_eco_9,88bf135,ncr_top,eco,0.065,0.000,0.065,0,,,,"ECO stage of 88bf135 from the first release run's route.odb in the second build's clone: rounds from -0.093, -0.158 and +0.065 ns setup (estimates +0.071, +0.064, +0.057); round 3 run again from eco_2.odb after the session ended; final extraction setup +0.065 ns, hold +0.065 ns fast, TNS 0"
partition_release_3,88bf135,ncr_partition,signoff,0.022,0.000,0.063,0,0,368198,15930,"signoff run --release on the second release run's partition (clean clone of 88bf135) after make handoff-partition: SIGNOFF PASS, 29 passed, record 16 of 16; lock not applicable in the clone (no lock copy beside it), passed on the same lock files in the working checkout"
top_signoff_11,88bf135,ncr_top,signoff,0.065,0.000,0.065,0,,,,"signoff run --only slack,clocks,electrical,parasitics on top_eco_9's final layout (second build's clone): all 4 pass; clock slew 111.4 ps typ; port skew clk 0.477, link_clk 0.491, s_axi_aclk 0.382 ns; partial run, signs nothing off"
top_signoff_12,88bf135,ncr_top,signoff,0.065,0.000,0.065,0,0,1398240,,"synth_cells 45,101 with buffers and ties; whole signoff run --record in the second release run's make signoff (clean clone, resumed at the top's detailed route): SIGNOFF PASS, 29 passed; power 187.82 mW; IR 0.2616%; clock slew 111.4 ps typ; port skew clk 0.477, link_clk 0.491, s_axi_aclk 0.382 ns; project top steps pass; make signoff: PASS"
top_release_1,88bf135,ncr_top,signoff,0.065,0.000,0.065,0,0,1398240,,"signoff run --release on top_signoff_12's layout after make handoff: SIGNOFF PASS, 30 passed, record 16 of 16; the kit's extra DRC rules not run by the command at this size, density not checked"
repeat_2,88bf135,both,repeat,0.065,0.000,0.065,,0,,,"clean rebuild of release 1.1 on the replaced build machine (make build/signoff-steps/top-build, login shell): all 25 files equal to the release run, synthesis to GDS and final netlists of both levels; runs/repeat_1.rst, section Rebuild on a replaced machine; no sign-off run on it"
top_congestion_1,88bf135,ncr_top,grt,-0.046,,,89,,,,"release 1.1's final global route read back from its database (repeat_2 build): all 89 overflow horizontal, in two upright columns of the spine under the notch (x 2873 and 3377-3420 um); notch line 665 nets on 932 usable tracks (0.714) on the placed top; the spine, not the hub, is the constraint"
top_place_8,348055e,ncr_top,place,-0.996,-43.1,,11130,,,,"planned outline, 87 steps (5261.76 x 2630.88 um): notch line 657 nets on 598 usable tracks (1.099); quick global route before the tree 11,130 (release 1.1: 270); fence check fails (273 of 4,764 edge_links members outside, worst 28 um); every stub port within 64 um of its first cell; worst path stub_ready through the hub to the stub port registers; earlier attempts 1 and 2 in runs/top_place_8.rst"
top_place_8_89,348055e (working state before it)+spine 185,ncr_top,place,-1.094,,,19030,,,,"89 steps (5382.72 x 2691.36 um), attempt 3's flow before the stub_ready buffer and the buffer rule of the fences: notch 651 on 709 (0.918); quick global route 1,282; first global route of the stage after the tree 19,030 (7 threads, not the flow's 12), stopped there"
top_place_8_90,348055e (working state before it)+spine 200,ncr_top,place,-1.050,,,6095,,,,"90 steps (5443.20 x 2721.60 um), attempt 3's flow before the stub_ready buffer and the buffer rule of the fences: notch 653 on 764 (0.855); quick global route 115; first global route of the stage after the tree 6,095, 1,664 of them at the stub port rows and the channel's foot (7 threads, not the flow's 12), stopped there"
top_place_8_91,dfb23de+spine 215,ncr_top,place,-1.458,,,1,,,,"91 steps (5503.68 x 2751.84 um): notch 643 on 821 (0.783); quick global route 1; the tree stage (5 threads) stopped with DPL-0036, three stub port registers without a site in the stub port rows"
top_place_8_92,dfb23de+spine 230,ncr_top,place,-1.141,,,997,,,,"92 steps (5564.16 x 2782.08 um): notch 621 on 877 (0.708); quick global route 18; first global route of the stage after the tree (5 threads) 997 (Metal2 325, Metal3 596, Metal4 76), all at the stub port rows and the channel's foot, none in the spine"
top_place_9_a91,33d4d25+stub buffers+spine 215,ncr_top,cts,-1.083,,,64,,,,"91 steps (5503.68 x 2751.84 um), stub outputs buffered at the foot and their registers in the hub: notch 649 on 821 (0.790); worst after the tree stub_ready to the stub queue's head register through 21 sg13g2_buf_1 (2.45 ns); first global route after the tree 64 (Metal3 8, Metal5 56), all at x 2800-2900 um, y 1150-1390 um"
top_place_9_a92,33d4d25+stub buffers+spine 230,ncr_top,cts,-0.797,,,0,,,,"92 steps (5564.16 x 2782.08 um), same flow: notch 625 on 877 (0.713); first global route after the tree 0"
top_place_9_b91,342936e less the port skew change+spine 215,ncr_top,cts,-1.050,,,23,,,,"91 steps with the strips at density 0.50, fence legalization and no sg13g2_buf_1 in repair: notch 635 on 821 (0.773); 3 edge_links members outside on the placed top; first global route after the tree 23 (Metal3 10, Metal5 13), same place as run A's"
top_place_9_b92,342936e less the port skew change,ncr_top,cts,-1.246,,,0,,,,"92 steps, same flow: notch 627 on 877 (0.715); 2 edge_links members outside on the placed top; worst after the tree stub_ready to stub_data[27], whose clock came 0.85 ns before the port reference; first global route after the tree 0"
top_place_9_trial,342936e+stub registers at the prefetch control,ncr_top,grt,-0.583,-48.5,,0,,,,"the 64 stub output registers and their data drivers moved to the mean point of stub_ready's loads after global placement; after the tree -0.911 ns (release run -1.246); global-route stage overflow 0, setup -0.583 ns (release run -0.718); not in the flow"
top_route_13,342936e,ncr_top,grt,-0.718,-31.9,-0.216,0,,,,"release run of 342936e, 92 steps (5564.16 x 2782.08 um): placed top fences all inside, stub ports within 71.8 um, hub budget 0.66 of its rows, notch 627 on 877 (0.715); first global route after the tree 0, after repair 0; detailed route 0 violations; map runs/release_1_2_congestion.png"
partition_signoff_8,342936e,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of release 1.2 (clean clone of 342936e): partition build equal to release 1.1 (c8b2589e..., 81a58231...), whole signoff run --record SIGNOFF PASS, 28 passed, figures equal release 1.1's; passed again by hand on the resumed run at 30d9bb3"
top_place_9_trial2,342936e+stub registers at the prefetch control+input port skew 0.3,ncr_top,cts,-1.058,,0.017,,,,,"first trial plus input-capturing port registers delayed to 0.3 ns after the mean (78 leaf nets): worst after the tree -1.058 ns, worse than the first trial's -0.911; not in the flow"
top_route_14_place,15962dd,ncr_top,place,0.056,0.000,0.195,,,1213590,66603,"release 1.3 (the three repairs) on release 1.1's outline and flow: 50,554 synthesized cells; earlier states of the repair read -0.772 (cd96b7c) and -0.116 ns (0b60545) after placement"
top_route_14_cts,15962dd,ncr_top,cts,-0.087,,-0.002,,,,,"worst a link FIFO's judge pointer into its verdicts, then stub_ready into the stub queue's free-word count (-0.071)"
top_route_14_grt,15962dd,ncr_top,grt,0.005,0.000,-0.128,35,,,,"after repair; overflow Metal3 13, Metal5 22 (release 1.1: 89); hold -0.124 at fast; detailed route 0 violations, 46 antenna nets before the antenna rounds, 7 after the first"
top_route_14_eco1,15962dd,ncr_top,eco,-0.620,-8.145,-0.302,,,,,"extraction before ECO round 1: worst a link FIFO's judge pointer into its verdicts; estimated +0.026 ns setup and +0.120 ns hold after the round's repair; the run was in the round's detailed routing at 23:05 UTC"
partition_signoff_9,5aab0a4,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of release 1.3 (clean clone of 5aab0a4, replaced machine): partition built from RTL equal to release 1.1 (4f7ec727..., c8b2589e..., 81a58231...); sign-off step SIGNOFF PASS, 28 passed, 858 s; runs/partition_signoff_7.rst, section Release 1.3 release run"
partition_release_4,5aab0a4,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"signoff run --release on partition_signoff_9's layout after make handoff-partition: SIGNOFF PASS, 29 passed, record 16 of 16; the kit's extra DRC rules not run at this size, density not checked"
top_route_15_place,5aab0a4,ncr_top,place,0.056,0.000,0.195,,,1213590,66603,"release run of release 1.3 (clean clone, replaced machine): every stage up to the first ECO round's repair equals top_route_14's figures"
top_route_15_cts,5aab0a4,ncr_top,cts,-0.087,,-0.002,,,,,"worst a link FIFO's judge pointer into its verdicts; hold +0.003 slow"
top_route_15_grt,5aab0a4,ncr_top,grt,0.005,0.000,-0.128,35,,,,"after repair; overflow Metal3 13, Metal5 22; hold -0.124 at fast, the stage's hold repair stopped with RSZ-0064; detailed route 0 violations, 1 antenna net after the second antenna round"
top_route_15_eco1,5aab0a4,ncr_top,eco,-0.620,-8.145,-0.302,,2886,,,"extraction before ECO round 1 (1,779 hold endpoints under the 0.12 ns margin at fast); estimate after its repair +0.026 setup, +0.120 hold fast; 1,883 cells changed (1,690 new hold cells), 11,097 nets routed again; detailed route 32,147 violations on its first pass, 2,886 after the eighth, stopped at 05:10 UTC"
top_route_15_eco1_hold05,5aab0a4+TOP_ECO_HOLD_MARGIN 0.05,ncr_top,eco,-0.620,-8.145,-0.302,,822,,,"the same first ECO round on a copy of route.odb and its extraction with the hold margin at 0.05 ns: 164 hold endpoints, 175 new hold cells, 368 cells changed, 3,335 nets routed again; estimate +0.026 setup, +0.050 hold fast; detailed route 13,846, 2,375, 1,761, 822 violations after passes 0 to 3 (20 min), then stopped; taken into the flow at d0ddbc1"
top_route_15_eco,d0ddbc1,ncr_top,eco,-0.033,-0.033,0.042,,0,,,"release run of release 1.3 resumed at d0ddbc1 (clone moved on to 9140a80, records only): ECO rounds 1 to 3 extracted before at -0.620/-0.302 hold fast, -0.473/-0.015, -0.033/+0.042; 368, 41 and 7 cells changed; round 1's detailed routing 13,846 violations after pass 0, 0 after pass 17 (1 h 36 min, passes 4 to 16 on one thread, violations at g_link[5].u_fifo); every round routed clean; this row's figures are those before round 3"
top_route_15_final_eco,d0ddbc1,ncr_top,final,-0.035,-0.035,0.042,,0,,,"final stage on the ECO stage's layout: worst u_crossbar g_head[7] out_data[21] into g_head[8].u_head.out_valid (capture 0.563 ns before launch); A_MEN of u_stub_queue macro 1 at 0.64 ns slew against 0.60; sign-off stopped at 10:26 UTC in its DRC after FAIL electrical (that slew) and FAIL slack (-0.035255 ns), every other check that ended passed, lvs 11 of 11"
top_route_15_fix,f59b557,ncr_top,fix,0.019,0.000,0.042,,0,,,"fix round (flow/top_eco_fix.tcl, setup margin 0.05 ns) on eco.odb in the release clone at 12 threads: out_valid clocked one step later (capture_skew_buffer_fix_0), u_stub_queue/_1594_ sized a21oi_1 to a21oi_2; 5 cells changed, 46 nets routed again, 0 violations, 0 antennas; estimate +0.054; final stage on it: setup +0.019 slow, hold +0.042 fast and +0.137 slow, no slew miss; equal to a trial at 6 threads on a copy"
top_signoff_13,f59b557,ncr_top,signoff,0.019,0.000,0.042,,0,1444090,51148,"release run of release 1.3 after the fix round: signoff run --record SIGNOFF OPEN, 28 passed, open: goals (die_area_um2 1.5818e7 against 1.385e7, pending); slack, electrical, clocks, power 191.98 mW, IR 0.2306% VDD, DRC clean 862 rules (5,413 s), LVS 11 of 11, mutants 29/30 and 18/20; top-check, top-scan-sim, xcheck-netlist PASS; runs/top_signoff_13.rst"
top_release_2,f59b557,ncr_top,signoff,0.019,0.000,0.042,,0,1444090,51148,"signoff run --release on top_signoff_13's layout after make handoff: SIGNOFF FAIL, 29 passed, failed: goals (die_area_um2 1.5818e7 against 1.385e7, pending, which --release fails); record 16 of 16; 1,194 s"
partition_signoff_10,eb8e481,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of release 1.4 (clean clone of eb8e481): partition built from RTL equal to release 1.1 (4f7ec727..., c8b2589e..., 81a58231...); sign-off step SIGNOFF PASS, 28 passed, 707 s; partition-check and partition-scan-sim PASS"
top_route_16_place,eb8e481,ncr_top,place,-0.008,-0.008,0.196,,,1223327,67510,"release run of release 1.4: 51,778 synthesized cells; worst core reset register through the aligner's ready into g_link[9].u_fifo/read_verdict (release 1.3 +0.056 on the same endpoint); runs/top_route_16.rst"
top_route_16_cts,eb8e481,ncr_top,cts,-0.391,-2.763,-3.006,,,,,"32 clock gates moved later (release 1.3: 24); hold repair stopped with RSZ-0064 after 646 buffers at -2.842 on the crossbar head slices' scan inputs (release 1.3: 2,340 buffers, +0.003); hold -1.309 at fast; worst setup g_link[0].u_fifo verdict registers"
top_route_16_grt,eb8e481,ncr_top,grt,-0.071,-0.071,-0.154,82,,,,"after repair; overflow Metal3 17, Metal5 65; hold -0.135 at fast; worst setup the read pointer of g_link[5].u_fifo"
top_route_16_route,eb8e481,ncr_top,route,,,,,0,,,"detailed route 36,076 violations after the first pass, 0 after the 20th; antenna nets 55, 7, 1 over two repair rounds, each reroute ending at 0 violations; 14:28 to 16:22 UTC"
top_route_16_eco1,eb8e481,ncr_top,eco,-0.983,-25.730,-0.281,,6286,,,"extraction before ECO round 1 (hold -0.134 at fast); worst g_link[0].u_fifo read_verdict and verdict registers; estimate after its repair +0.111 setup, +0.050 hold fast; 412 cells changed (66 hold buffers), 2,543 nets routed again; detailed route 19,501, 7,348, 6,286 violations after passes 0 to 2, its fourth pass on one thread at 17:56 UTC"
partition_signoff_11,225ee0a,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of 225ee0a (top_route_17): partition built from RTL equal to release 1.1; sign-off step SIGNOFF PASS, 28 passed, 647 s; partition-check and partition-scan-sim PASS"
top_route_17_place,225ee0a,ncr_top,place,-0.037,-0.037,0.195,,,1217526,66852,"51,290 synthesized cells; worst g_link[0].u_aligner range_oldest through the aligner's ready into g_link[0].u_fifo/judge_select; the judge paths through the storage multiplexer at +2.700; runs/top_route_17.rst"
top_route_17_cts,225ee0a,ncr_top,cts,-0.377,-5.545,-2.615,,,,,"21 clock gates moved later; hold repair stopped with RSZ-0064 after 59 buffers at the crossbar's g_head[11] spare_data registers, clocked at 9.35 ns against 4.09 ns for the aligner registers that feed them; hold -1.135 at fast; worst setup g_link[5].u_fifo judge_select into the entry verdicts"
top_route_17_grt,225ee0a,ncr_top,grt,-1.347,-21.670,-0.341,152,,,,"overflow 150 horizontal, at the top of the upright link FIFO strip and at the strips' corner; hold -0.347 at fast; worst g_link[5].u_fifo judge_select into the entry verdicts; detailed routing stopped at 21:09 UTC"
partition_signoff_12,7080a22,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of 7080a22 (top_route_18): partition built from RTL equal to release 1.1; sign-off step SIGNOFF PASS, 28 passed, 618 s; partition-check and partition-scan-sim PASS"
top_route_18_place,7080a22,ncr_top,place,0.057,0.000,0.195,,,1212540,66556,"release run of release 1.4: 50,991 synthesized cells (synth.v d56dba82...); runs/top_route_18.rst"
top_route_18_cts,7080a22,ncr_top,cts,-0.500,-7.847,0.092,,,,,"40 clock gates moved later; 1,590 hold buffers, hold +0.003 at fast; worst g_link[8].u_fifo head word through the aligner's read judgement into the read pointer"
top_route_18_grt,7080a22,ncr_top,grt,-0.193,-0.193,-0.168,27,,,,"after repair; overflow Metal3 11, Metal5 16; hold -0.130 at fast; worst g_link[5].u_aligner range_newest into g_link[5].u_fifo/read_count; detailed routing from 20:57 UTC"
top_route_18_route,7080a22,ncr_top,route,,,,,0,,,"detailed route 33,174 violations after the first pass, 0 after the 18th, 20:57 to 21:52 UTC; antenna nets 58, 4, 1 over two repair rounds, each reroute ending at 0 violations"
top_route_18_eco1,7080a22,ncr_top,eco,-0.890,-17.322,-0.408,,,,,"extraction before ECO round 1 (hold -0.195 at fast); worst g_link[0].u_fifo judge_count into read_verdict and g_link[5].u_fifo entry words into its verdicts; estimate after its repair +0.101 setup, +0.050 hold fast; 431 cells changed (49 hold buffers), 3,354 nets routed again"
partition_signoff_13,99ad150,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of release 1.4 on the replacing machine (top_route_19, clean clone of 99ad150, RTL of 7080a22): partition built from RTL equal to release 1.1 (4f7ec727..., c8b2589e..., 81a58231...); sign-off step SIGNOFF PASS, 28 passed, 694 s; partition-check and partition-scan-sim PASS"
top_route_19_place,99ad150,ncr_top,place,0.057,0.000,0.195,,,1212540,66556,"equal to top_route_18_place (synth.v d56dba82...); runs/top_route_19.rst"
top_route_19_cts,99ad150,ncr_top,cts,-0.500,-7.847,0.092,,,,,"equal to top_route_18_cts; hold +0.003 at fast"
top_route_19_grt,99ad150,ncr_top,grt,-0.193,-0.193,-0.168,27,,,,"equal to top_route_18_grt; hold -0.130 at fast; 1,575 partition diodes"
top_route_19_route,99ad150,ncr_top,route,,,,,0,,,"detailed route 33,174 violations after the first pass, 0 after the 15th, 00:27 to about 01:30 UTC; antenna nets 58, 4, 1 over two repair rounds, each reroute ending at 0 violations"
top_route_19_eco1,99ad150,ncr_top,eco,-0.890,-17.322,-0.408,,0,,,"ECO round 1 equal to top_route_18_eco1 to its repair (431 cells changed, 3,354 nets routed again, estimate +0.101 setup, +0.050 hold fast); detailed routing 12,566 violations after pass 0, 0 after pass 35 (2 h 10 min, the last Metal2 short from pass 27 to 35); 41 antenna nets after it, 2 after the first antenna repair"
top_route_19_eco2,99ad150,ncr_top,eco,-0.235,-0.958,0.092,,0,,,"extraction before ECO round 2 (hold +0.001 at fast); estimate after its repair +0.100 setup, +0.050 hold fast; 65 cells changed, 430 nets routed again; 0 violations and 0 antenna nets at its end, 05:08 UTC"
top_route_19_eco3,99ad150,ncr_top,eco,-0.297,-0.626,0.006,,,,,"extraction before ECO round 3 (hold -0.000 at fast), against round 2's estimate of +0.100; estimate after its repair +0.100 setup, +0.050 hold fast; 16 cells changed, 133 nets routed again; routing when the session stopped"
partition_signoff_14,90ba717,ncr_partition,signoff,0.022,0.000,0.063,0,0,368200,15930,"release run of release 1.4 on a third machine (top_route_20, clean clone of 90ba717, RTL of 7080a22): partition equal to release 1.1 (4f7ec727..., c8b2589e..., 81a58231...); sign-off step SIGNOFF PASS, 28 passed, 821 s (823 s after the move to 3e03088); partition-check, partition-scan-sim and sustained-netlist-partition PASS"
top_route_20_route,90ba717,ncr_top,route,,,,27,0,,,"every stage up to detailed routing equal to top_route_19 (synth.v d56dba82..., place +0.057, CTS -0.500, GRT -0.193/-0.168/-0.130); detailed route 33,174 -> 0 after the 15th pass; antenna nets 58, 4, 1; route.odb 16:17 UTC; runs/top_route_20.rst"
top_route_20_eco1,3e03088,ncr_top,eco,-0.890,-17.322,-0.408,,,,,"ECO round 1 with the rule of 3e03088: same repair as top_route_19 (431 cells, estimate +0.101 setup, +0.050 hold fast), 847 nets routed again instead of 3,354; detailed routing 8,122 violations after pass 0, 414 after pass 6, 6 after passes 21 to 26 (2 h 15 min), still routing when the session ended"
