# Partition and PLL views at the repair corners
read_lef $::env(FLOW_PARTITION_VIEWS)/$partition_master.lef
read_lef $::env(FLOW_PLL_VIEWS)/$pll_master.lef
foreach {name cells sram} $repair_corners {
  read_liberty -corner $name $::env(FLOW_PARTITION_VIEWS)/${partition_master}_$cells.lib
  read_liberty -corner $name $::env(FLOW_PLL_VIEWS)/${pll_master}_$cells.lib
}
