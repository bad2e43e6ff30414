# deliberate test input: utilization targets tightened to fail
SRAM_HALO = 2.50
PARTITION_TARGET_UTILIZATION = 0.01
TOP_TARGET_UTILIZATION = 0.01
