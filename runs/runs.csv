run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
partition_place_1,3013870+wip,ncr_partition,place,-1.179,,,0.195,,326485,21035,every failing path starts at cfg_dead_mask; hold and TNS not read
partition_place_2,3013870+wip,ncr_partition,place,0.082,0.000,0.213,0.195,,326153,21123,register paths only; 1 of 60 capture registers per channel outside it
