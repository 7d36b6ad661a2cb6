# ============================================================================
# rules.mk : npd_top shortcuts, partition views and timing report
# ============================================================================

.PHONY: npd_top-timing

npd_top-%:
	$(MAKE) LEVEL=npd_top $*

# Placed partition views for CI's top synthesis
# They are written from the placed database into a folder of their own,
# never over the final views beside it. Each corner gets its own session.
PLACED_VIEWS ?= build/npd_corr/placed-views

.PHONY: placed-views
ifeq ($(LEVEL),npd_corr)
placed-views: $(BUILD_DIR)/5_place.odb
	mkdir -p $(PLACED_VIEWS)
	cp $(BUILD_DIR)/5_place.odb $(PLACED_VIEWS)/5_place.odb
	for corner in slow typ fast; do \
	  CORNER=$$corner BUILD_DIR=$(PLACED_VIEWS) VIEW_SOURCE=5_place.odb \
	    $(OPENROAD) -log $(PLACED_VIEWS)/view_$$corner.log $(COMMON)/views.tcl || exit 1; \
	done
	CORNER=slow VIEW=lef BUILD_DIR=$(PLACED_VIEWS) VIEW_SOURCE=5_place.odb \
	  $(OPENROAD) -log $(PLACED_VIEWS)/view_lef.log $(COMMON)/views.tcl
endif

ifeq ($(LEVEL),npd_top)

# Partition views
# The views in the partition's own build folder always go through its make,
# whose stamps rebuild them when the content of its final database changes
# and leave them alone otherwise. Their content enters the top's stamps, so
# the top is redone only when a view really changed. Views in another
# folder (CORR_VIEWS on the command line, such as CI's placed views) are
# taken as they are and must exist. The top's exported settings are removed
# first, or the partition would inherit them.
TOP_CORR_VIEWS := $(CORR_VIEWS)/npd_corr.lef \
                  $(foreach corner,slow typ fast,$(CORR_VIEWS)/npd_corr_$(corner).lib)
TOP_SETTINGS   := DESIGN LEVEL_DIR BUILD_DIR RTL_FILES TOP_PARAMETERS SDC_FILE MACROS \
                  EXTRA_LEFS EXTRA_LIBS_SLOW EXTRA_LIBS_TYP EXTRA_LIBS_FAST DONT_USE_EXTRA \
                  ABC_SCRIPT SYNTH_OPTIONS TARGET_UTILIZATION AREA_GROWTH SRAM_HALO_PINS \
                  SRAM_HALO_SIDES SCAN_CHAINS PLACE_DENSITY VIEW_SOURCE SIGNAL_LAYERS
CORR_ENV       := env $(addprefix -u ,$(TOP_SETTINGS))

.PHONY: corr-views corr-gds

ifeq ($(CORR_VIEWS),build/npd_corr)
corr-views:
	$(CORR_ENV) $(MAKE) LEVEL=npd_corr VIEW_SOURCE=8_final.odb views

corr-gds:
	$(CORR_ENV) $(MAKE) LEVEL=npd_corr VIEW_SOURCE=8_final.odb gds

$(TOP_CORR_VIEWS): corr-views ;
$(CORR_VIEWS)/npd_corr.gds: corr-gds ;
else
corr-views corr-gds:

$(TOP_CORR_VIEWS) $(CORR_VIEWS)/npd_corr.gds:
	@echo "no partition view $@ in CORR_VIEWS=$(CORR_VIEWS)"; exit 1
endif

$(STAMPS)/1_synth: $(TOP_CORR_VIEWS)
$(STAMPS)/gds: $(CORR_VIEWS)/npd_corr.gds

# Level scripts that the shared stages source
# Their content enters stamps of their own, which the stage's checkpoint
# also depends on.
$(STAMPS)/5_place_level: FORCE | settings
	@$(STAMP) $@ $(LEVEL_DIR)/scan_stitch.tcl $(LEVEL_DIR)/wire_rc.tcl "PORT_BUFFER=$(PORT_BUFFER)"

$(BUILD_DIR)/5_place.odb: $(STAMPS)/5_place_level

$(STAMPS)/6_cts_level: FORCE | settings
	@$(STAMP) $@ $(LEVEL_DIR)/clock_tree.tcl $(LEVEL_DIR)/wire_rc.tcl "CLOCK_GROUP_EXTENT=$(CLOCK_GROUP_EXTENT)" \
	  "SLEW_MARGIN=$(SLEW_MARGIN)" "CAP_MARGIN=$(CAP_MARGIN)"

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/6_cts_level

$(STAMPS)/7_route_level: FORCE | settings
	@$(STAMP) $@ $(LEVEL_DIR)/route_prepare.tcl $(LEVEL_DIR)/wire_rc.tcl "SLEW_MARGIN=$(SLEW_MARGIN)" "CAP_MARGIN=$(CAP_MARGIN)"

$(BUILD_DIR)/7_route.odb: $(STAMPS)/7_route_level

# Placed timing at the slow corner in the functional mode
.PHONY: timing
timing: $(BUILD_DIR)/5_place.timing

$(STAMPS)/5_place.timing: $(BUILD_DIR)/5_place.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb constraints/npd_top.func.sdc $(LIBS_slow) $(SESSION) \
	  $(LEVEL_DIR)/timing.tcl

$(BUILD_DIR)/5_place.timing: $(STAMPS)/5_place.timing
	$(OPENROAD) -log $@.log $(LEVEL_DIR)/timing.tcl
	mv $@.log $@

# Congestion picture of the central channel from a trial global route of
# the clock tree database, with the route stage's blockages and diodes
.PHONY: congestion_image
congestion_image: $(BUILD_DIR)/congestion.png

$(STAMPS)/congestion_image: $(BUILD_DIR)/6_cts.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/6_cts.odb $(LEVEL_DIR)/congestion_image.tcl $(LEVEL_DIR)/route_prepare.tcl \
	  $(COMMON)/kit.tcl $(COMMON)/reports.tcl "ROUTE_ADJUSTMENTS=$(ROUTE_ADJUSTMENTS)" "SIGNAL_LAYERS=$(SIGNAL_LAYERS)"

$(BUILD_DIR)/congestion.png: $(STAMPS)/congestion_image
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -threads $(NUM_THREADS) \
	  -log $(BUILD_DIR)/congestion_image.log $(LEVEL_DIR)/congestion_image.tcl

# Small picture of the finished layout
.PHONY: final_image
final_image: $(BUILD_DIR)/$(DESIGN)_final.png

$(STAMPS)/final_image: $(BUILD_DIR)/8_final.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/8_final.odb $(LEVEL_DIR)/final_image.tcl

$(BUILD_DIR)/$(DESIGN)_final.png: $(STAMPS)/final_image
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -log $(BUILD_DIR)/final_image.log \
	  $(LEVEL_DIR)/final_image.tcl

endif
