# ============================================================================
# rules.mk : npd_top shortcuts, partition views and timing report
# ============================================================================

.PHONY: npd_top-timing

npd_top-%:
	$(MAKE) LEVEL=npd_top $*

ifeq ($(LEVEL),npd_top)

# Partition views
# A missing view is built by the partition's own flow. Views that exist are
# taken as they are, and their content enters the top's stamps. The top's
# exported settings are removed first, or the partition would inherit them.
TOP_CORR_VIEWS := $(CORR_VIEWS)/npd_corr.lef \
                  $(foreach corner,slow typ fast,$(CORR_VIEWS)/npd_corr_$(corner).lib)
TOP_SETTINGS   := DESIGN LEVEL_DIR BUILD_DIR RTL_FILES TOP_PARAMETERS SDC_FILE MACROS \
                  EXTRA_LEFS EXTRA_LIBS_SLOW EXTRA_LIBS_TYP EXTRA_LIBS_FAST DONT_USE_EXTRA \
                  ABC_SCRIPT SYNTH_OPTIONS TARGET_UTILIZATION AREA_GROWTH SRAM_HALO_PINS \
                  SRAM_HALO_SIDES SCAN_CHAINS PLACE_DENSITY VIEW_SOURCE SIGNAL_LAYERS

$(TOP_CORR_VIEWS):
	env $(addprefix -u ,$(TOP_SETTINGS)) $(MAKE) LEVEL=npd_corr views

$(STAMPS)/1_synth: $(TOP_CORR_VIEWS)

# Placed timing at the slow corner in the functional mode
.PHONY: timing
timing: $(BUILD_DIR)/5_place.timing

$(STAMPS)/5_place.timing: $(BUILD_DIR)/5_place.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb constraints/npd_top.func.sdc $(LIBS_slow) $(SESSION) \
	  $(LEVEL_DIR)/timing.tcl

$(BUILD_DIR)/5_place.timing: $(STAMPS)/5_place.timing
	$(OPENROAD) -log $@.log $(LEVEL_DIR)/timing.tcl
	mv $@.log $@

endif
