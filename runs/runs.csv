run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
partition_place_1,3013870+wip,ncr_partition,place,-1.179,,,0.195,,326485,21035,every failing path starts at cfg_dead_mask; hold and TNS not read
partition_place_2,3013870+wip,ncr_partition,place,0.082,0.000,0.213,0.195,,326153,21123,register paths only; 1 of 60 capture registers per channel outside it
partition_place_3,2c8686f+wip,ncr_partition,place,0.060,0.000,,,,,,capture registers held in their channels; two chains of 1276 and 1275 flops; floorplan check PASS
partition_cts_1,2c8686f+wip,ncr_partition,cts,0.028,0.000,-0.071,,,,,SRAM clock lead 0.822 ns slow and 0.430 ns fast; hold stops on cfg_dead_mask (RSZ-0064)
partition_route_1,2c8686f+wip,ncr_partition,global route,,,,2853,,,,failed GRT-0116; nets crossing the macro column; 433 on the probe after the channel fixes
partition_place_4,2c8686f+wip,ncr_partition,place,-1.702,-51.447,0.284,,,332688,21910,473 channel cells moved to the channel ends after repair; SRAM input paths then miss; not repaired before the tree
