# Partition and PLL views at the corner that the kit views were read for
read_lef $::env(FLOW_PARTITION_VIEWS)/$partition_master.lef
read_lef $::env(FLOW_PLL_VIEWS)/$pll_master.lef
read_liberty $::env(FLOW_PARTITION_VIEWS)/${partition_master}_$corner.lib
read_liberty $::env(FLOW_PLL_VIEWS)/${pll_master}_$corner.lib
