# ============================================================================
# release.mk : full sign-off run and hand-off views
# ============================================================================

.PHONY: signoff signoff-corr signoff-top judge-corr judge-top signoff-record record-figures handoff handoff-views handoff-both

HANDOFF_DIR  ?= build/handoff
HANDOFF_JOBS ?= 4
JUDGED_DIR   ?= build/signoff
JUDGED       := $(JUDGED_DIR)/npd_corr.judged $(JUDGED_DIR)/npd_top.judged
RUN          ?=

# ----------------------------------------------------------------------------
# Sign-off, partition first
# ----------------------------------------------------------------------------
# Each level is rebuilt to GDS, then judged by the sign-off command, then by
# the project's own checks. A failing level does not stop the next one, so one
# run shows every open item; the target fails at the end if any step failed.
# Each level's figures are held to those committed in runs/signoff.csv,
# which the run leaves as it is. After a change that moves them, make
# record-figures writes them anew for a commit. After SIGNOFF PASS the views
# that were judged are recorded for the hand-off.
# The old record goes first, so that a failed run leaves none.

# The partition is judged while the top is built from its views, since the
# top needs only those. A failing own check does not stop the others.
signoff:
	@status=0; \
	rm -f $(JUDGED); \
	$(MAKE) LEVEL=npd_corr VIEW_SOURCE=8_final.odb gds views derated-views || status=1; \
	$(MAKE) judge-corr & partition=$$!; \
	$(MAKE) LEVEL=npd_top gds || status=1; \
	wait $$partition || status=1; \
	$(MAKE) judge-top || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

signoff-corr:
	$(MAKE) LEVEL=npd_corr VIEW_SOURCE=8_final.odb gds views derated-views
	$(MAKE) judge-corr

signoff-top:
	$(MAKE) LEVEL=npd_top gds
	$(MAKE) judge-top

judge-corr:
	rm -f $(JUDGED_DIR)/npd_corr.judged
	signoff run signoff/npd_corr.toml $(SIGNOFF_ARGS)
	$(MAKE) LEVEL=npd_corr signoff-record

judge-top:
	rm -f $(JUDGED_DIR)/npd_top.judged
	signoff run signoff/npd_top.toml $(SIGNOFF_ARGS)
	$(MAKE) LEVEL=npd_top signoff-record

# Judging of every level with --record, for a change that moves the figures
record-figures:
	$(MAKE) judge-corr judge-top SIGNOFF_ARGS=--record

signoff-record:
	sh $(COMMON)/judged.sh record $(DESIGN) $(JUDGED_DIR)/$(DESIGN).judged

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------
# Everything comes from the databases, netlists and extractions of the last
# passing sign-off of each level, and the hand-off is refused when any of
# them differs from what that run judged. The Liberty views and SDCs are
# written for each mode and corner, one session each, HANDOFF_JOBS at a time.
# The views are read from the judged netlists and extractions, so both
# levels are written at once.

HANDOFF_JUDGED  := $(JUDGED_DIR)/npd_corr.judged $(JUDGED_DIR)/npd_top.judged
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_LEVEL   := $(HANDOFF_DIR)/$(DESIGN)
HANDOFF_LOGS    := $(HANDOFF_DIR).logs

level_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
    $(1)/$(1)_$(mode)_$(corner).lib $(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_FILES := $(call level_files,npd_top) $(call level_files,npd_corr) \
  pll_122m88/pll_122m88.lef pll_122m88/pll_122m88_model.sv \
  $(foreach corner,$(HANDOFF_CORNERS),pll_122m88/pll_122m88_$(corner).lib)
HANDOFF_FILES += $(foreach corner,$(HANDOFF_CORNERS),npd_top/npd_top_chip_$(corner).sdc)

handoff:
	@test -n "$(RUN)" || { echo "handoff: name the run that made the views, as in make handoff RUN=R20"; exit 1; }
	@test -n "$(HANDOFF_DIR)" || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	sh $(COMMON)/judged.sh compare $(HANDOFF_JUDGED)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR)/npd_top $(HANDOFF_DIR)/npd_corr $(HANDOFF_DIR)/pll_122m88 $(HANDOFF_LOGS)
	$(MAKE) -j$(HANDOFF_JOBS) NUM_THREADS=1 handoff-both
	cp views/pll_122m88.lef views/pll_122m88_model.sv $(foreach corner,$(HANDOFF_CORNERS),views/pll_122m88_$(corner).lib) \
	  $(HANDOFF_DIR)/pll_122m88/
	$(MAKE) handoff-chip
	sh $(COMMON)/judged.sh compare $(HANDOFF_JUDGED)
	sh $(COMMON)/handoff_manifest.sh $(HANDOFF_DIR) $(RUN) $(HANDOFF_FILES)
	VIEWS_DIR=$(HANDOFF_DIR) $(MAKE) check-views
	CHIP_DIR=$(HANDOFF_DIR) $(MAKE) check-chip-constraints

# One level, from its judged files
# No file here depends on a flow target, so that a hand-off never starts a
# stage. The comparison with the judged record stands in for that.
SIGNOFF_DIR   := build/signoff/$(DESIGN)
HANDOFF_BUILD := $(BUILD_DIR)
export HANDOFF_RUN := $(notdir $(SIGNOFF_DIR))
SPEF_NAME_slow := slow_1p08V_125C
SPEF_NAME_typ  := typ_1p20V_25C
SPEF_NAME_fast := fast_1p32V_m40C
mode_of   = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

handoff-views: $(addprefix $(HANDOFF_DIR)/,$(call level_files,$(DESIGN)))

handoff-both:
	$(MAKE) LEVEL=npd_top handoff-views & top=$$!; \
	$(MAKE) LEVEL=npd_corr handoff-views || status=1; \
	wait $$top || status=1; \
	exit $${status:-0}

$(HANDOFF_LEVEL)/$(DESIGN).gds:
	cp $(HANDOFF_BUILD)/8_final.gds $@

$(HANDOFF_LEVEL)/$(DESIGN).v:
	cp $(SIGNOFF_DIR)/layout/final.v $@

$(HANDOFF_LEVEL)/$(DESIGN)_%.spef:
	cp $(SIGNOFF_DIR)/parasitics/$(SPEF_NAME_$*).spef $@

# The partition's abstract is the one the top was built and judged with.
ifeq ($(DESIGN),npd_corr)
$(HANDOFF_LEVEL)/$(DESIGN).lef:
	cp $(BUILD_DIR)/$(DESIGN).lef $@
else
$(HANDOFF_LEVEL)/$(DESIGN).lef:
	CORNER=slow VIEW=lef HANDOFF_OUT=$@ HANDOFF_SOURCE=$(HANDOFF_BUILD)/8_final.odb \
	  $(OPENROAD) -log $(HANDOFF_LOGS)/$(DESIGN)_lef.log \
	  $(COMMON)/handoff_views.tcl
endif

# Each view is timed flat in an OpenSTA session of its own, the top with its
# partitions' netlists and extractions. The figures against the forwarded
# clocks go into the SDC of the same mode and corner.
$(HANDOFF_LEVEL)/$(DESIGN)_%.lib:
	HANDOFF_LEVEL=$(DESIGN) CORNER=$(call corner_of,$*) HANDOFF_MODE=$(call mode_of,$*) \
	  HANDOFF_OUT=$@ HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(DESIGN)_$*.figures \
	  sta -no_init -no_splash -exit $(COMMON)/handoff_views.tcl > $(HANDOFF_LOGS)/$(DESIGN)_$*_lib.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/$(DESIGN)_$*_lib.log; exit 1; }
	@grep '^HANDOFF VIEW PASS' $(HANDOFF_LOGS)/$(DESIGN)_$*_lib.log

$(HANDOFF_LEVEL)/$(DESIGN)_%.sdc: $(HANDOFF_LEVEL)/$(DESIGN)_%.lib
	SDC_LEVEL=$(DESIGN) SDC_MODE=$(call mode_of,$*) SDC_CORNER=$(call corner_of,$*) \
	  SDC_NETLIST=$(SIGNOFF_DIR)/layout/final.v \
	  SDC_SPEF=$(SIGNOFF_DIR)/parasitics/$(SPEF_NAME_$(call corner_of,$*)).spef \
	  SDC_LIBS="$(LIBS_$(call corner_of,$*))" SDC_FIGURES=$(HANDOFF_LOGS)/$(DESIGN)_$*.figures SDC_OUT=$@ \
	  sta -no_init -no_splash -exit $(COMMON)/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(DESIGN)_$*_sdc.log 2>&1 \
	  || { tail -3 $(HANDOFF_LOGS)/$(DESIGN)_$*_sdc.log; exit 1; }
	@grep '^HANDOFF SDC PASS' $(HANDOFF_LOGS)/$(DESIGN)_$*_sdc.log
