# ============================================================================
# config.mk : settings of the npd_top level
# ============================================================================

DESIGN = npd_top

# RTL
# The partition and the PLL enter as black boxes from their Liberty views, so
# their own files stay out. Units read but not instantiated are ignored.
RTL_FILES = $(filter-out rtl/npd_corr.sv rtl/pll_122m88.sv,$(sort $(wildcard rtl/*.sv)))

# Macros from the kit, and the views of the PLL and the partition
MACROS          = RM_IHPSG13_1P_512x32_c2_bm_bist
CORR_VIEWS      = build/npd_corr
EXTRA_LEFS      = views/pll_122m88.lef $(CORR_VIEWS)/npd_corr.lef
EXTRA_LIBS_SLOW = views/pll_122m88_slow.lib $(CORR_VIEWS)/npd_corr_slow.lib
EXTRA_LIBS_TYP  = views/pll_122m88_typ.lib $(CORR_VIEWS)/npd_corr_typ.lib
EXTRA_LIBS_FAST = views/pll_122m88_fast.lib $(CORR_VIEWS)/npd_corr_fast.lib

# Synthesis
ABC_SCRIPT    = abc_map.script
SYNTH_OPTIONS =

# Scan: eight main-domain chains and one ref-domain chain
# The chains run through the partitions' own chains, which the shared
# stitcher cannot do, so it is switched off here.
SCAN_CHAINS        = 9
export SCAN_STITCH = 0

# Placement
# The top routes signals up to TopMetal1 and keeps TopMetal2 for power.
# Timing-driven global placement stops in its buffering of the main reset
# net (RSZ-2008, wire step options empty), so it is off at this level.
PLACE_DENSITY              = 0.60
export SIGNAL_LAYERS       = Metal2-TopMetal1
export PLACE_TIMING_DRIVEN = 0
