# ============================================================================
# derated.mk : partition views with on-chip variation for the top
# ============================================================================

# The top is judged on these views. Its synthesis and layout stamps read
# the nominal views beside them, which stay as they are. The folder also
# links the partition's abstract, so that it holds every view that the top's
# sign-off reads.

.PHONY: derated-views

ifeq ($(LEVEL),npd_corr)
DERATED_DIR := $(BUILD_DIR)/derated

derated-views: $(DERATED_DIR)/$(DESIGN).lef $(foreach corner,slow typ fast,$(DERATED_DIR)/$(DESIGN)_$(corner).lib)

# The nominal view serves as the model, so it must come from the same
# database as the flat check arcs.
derated-source:
	@test "$(VIEW_SOURCE)" = 8_final.odb || { echo "derated views need VIEW_SOURCE=8_final.odb, not $(VIEW_SOURCE)"; exit 1; }

# One session for each corner
$(STAMPS)/derated_%: $(BUILD_DIR)/$(DESIGN)_%.lib FORCE | settings derated-source
	@$(STAMP) $@ $(BUILD_DIR)/8_final.odb $(BUILD_DIR)/8_final_$*.spef $(BUILD_DIR)/$(DESIGN)_$*.lib \
	  $(SDC_FILE) $(LIBS_$*) $(SESSION) $(COMMON)/views_derated.tcl

$(DERATED_DIR)/$(DESIGN)_%.lib: $(STAMPS)/derated_%
	mkdir -p $(DERATED_DIR)
	CORNER=$* $(OPENROAD) -log $(DERATED_DIR)/view_$*.log $(COMMON)/views_derated.tcl

$(DERATED_DIR)/$(DESIGN).lef: $(BUILD_DIR)/$(DESIGN).lef
	mkdir -p $(DERATED_DIR)
	ln -sf ../$(DESIGN).lef $@

.PHONY: derated-source
.PRECIOUS: $(STAMPS)/derated_%
else
derated-views:
	@echo "derated views are written by make LEVEL=npd_corr derated-views"; exit 1
endif
