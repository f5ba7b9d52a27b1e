# Settings with signals allowed on TopMetal1 and a halo below the plan's
export SRAM_MACRO        = RM_IHPSG13_1P_512x64_c2_bm_bist
export MACRO_PLACE_HALO  = 5 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
