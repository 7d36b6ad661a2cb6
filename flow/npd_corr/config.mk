# ============================================================================
# config.mk : settings of the npd_corr partition level
# ============================================================================

DESIGN = npd_corr

# Macros from the kit, and no other views
MACROS          = RM_IHPSG13_2P_512x32_c2_bm_bist
EXTRA_LEFS      =
EXTRA_LIBS_SLOW =
EXTRA_LIBS_TYP  =
EXTRA_LIBS_FAST =

# Synthesis
# Kogge-Stone carries: with the default carry map the fold's 32-bit
# saturating add missed the clock by 1 ns after placement.
ABC_SCRIPT     = abc_map.script
SYNTH_OPTIONS  = -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
TOP_PARAMETERS =
DONT_USE_EXTRA =

# Floorplan
TARGET_UTILIZATION = 0.52
AREA_GROWTH        = 1.25
SRAM_HALO_PINS     = 10
SRAM_HALO_SIDES    = 20

# Scan, stitched after global placement
SCAN_CHAINS = 4
SCAN_STITCH = 1

# Placement
# Metal1 holds the rails and cell pins and is reached only for pin access.
PLACE_DENSITY       = 0.60
PLACE_TIMING_DRIVEN = 1
SIGNAL_LAYERS       = Metal2-Metal5

# Picture, one colour for each lane
IMAGE_GROUPS = g_lane[0] g_lane[1]
