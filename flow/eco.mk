# ============================================================================
# eco.mk : metal-only ECO 1 of the top's register file
# ============================================================================

# Release 1.2's ECO, built from commit 2bd6763. The Makefile does not
# include this file, because release 1.3 carries the change in rtl/ and the
# patch no longer applies there.

.PHONY: eco-source eco-synth eco eco-final eco-gds judge-eco

ECO_NAME   := npd_top_eco1
ECO_DIR    := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH  := eco/$(ECO_NAME).patch
ECO_PLAN   := eco/$(ECO_NAME).tcl
ECO_START  := build/npd_top/7_eco.odb
ECO_TREES  := rtl tb designs model views tests/cases

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The frozen RTL and bench are copied and patched, and the copy's design file
# names the copy's files and case folder, so that sign-off reads the patched
# design and the bench its cases.
$(ECO_DIR)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(shell find $(ECO_TREES) -type f | sort)

$(ECO_SOURCE)/designs/npd_top.json: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r --parents $(ECO_TREES) $(ECO_SOURCE)
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 -c 'import json, sys; \
	  path, root = sys.argv[1], sys.argv[2]; design = json.load(open(path)); \
	  design["files"] = [root + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [root + "/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [root + "/" + name for name in design["bench"]["data"]]; \
	  design["model"] = root + "/" + design["model"]; \
	  design["bench"]["plusargs"] = [run + " +cases=" + root + "/tests/cases" for run in design["bench"]["plusargs"]]; \
	  json.dump(design, open(path, "w"), indent=2)' $@ $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/designs/npd_top.json

# ----------------------------------------------------------------------------
# Patched RTL synthesized again, the reference of the equivalence proof
# ----------------------------------------------------------------------------
# The top's synthesis script runs on the copy with the top's settings. They
# are given to the one command and never on make's command line, which would
# hand them on to the partition's make.
ifeq ($(LEVEL),npd_top)
$(ECO_DIR)/stamps/1_synth: $(ECO_SOURCE)/designs/npd_top.json $(TOP_CORR_VIEWS) FORCE | settings
	@$(STAMP) $@ $(ECO_DIR)/stamps/source $(LIBS_slow) $(COMMON)/synth.tcl $(COMMON)/kit.tcl \
	  $(COMMON)/$(ABC_SCRIPT) $(COMMON)/unbuffer.v "YOSYS=$(YOSYS_VERSION)" \
	  "DESIGN=$(DESIGN)" "TOP_PARAMETERS=$(TOP_PARAMETERS)" "SYNTH_OPTIONS=$(SYNTH_OPTIONS)" \
	  "DONT_USE_EXTRA=$(DONT_USE_EXTRA)"

$(ECO_DIR)/synth/1_synth.v: $(ECO_DIR)/stamps/1_synth
	mkdir -p $(ECO_DIR)/synth
	BUILD_DIR=$(ECO_DIR)/synth \
	  RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | grep -v -e /npd_corr.sv -e /pll_122m88.sv)" \
	  TMPDIR=/tmp yosys -q -l $(ECO_DIR)/synth/1_synth.log -c $(COMMON)/synth.tcl
	mv $@.partial $@

eco-synth: $(ECO_DIR)/synth/1_synth.v
else
eco-synth:
	$(MAKE) LEVEL=npd_top $@
endif

# ----------------------------------------------------------------------------
# Spare-cell edits and routing on the final top database
# ----------------------------------------------------------------------------
# The ECO starts from the top's routed database after its timing ECO, ahead
# of fill, and the final stage then fills it as it filled release 1.1.
ifeq ($(LEVEL),npd_top)
$(ECO_DIR)/stamps/9_eco: $(ECO_START) FORCE | settings
	@$(STAMP) $@ $(ECO_START) $(ECO_PLAN) $(SESSION) $(COMMON)/metal_eco.tcl \
	  $(COMMON)/metal_eco_route.tcl $(COMMON)/metal_eco_close.tcl $(COMMON)/eco_wires.tcl \
	  "ANTENNA_CELL=$(ANTENNA_CELL)" "ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS)" \
	  "ROUTE_ADJUSTMENTS=$(ROUTE_ADJUSTMENTS)" "SIGNAL_LAYERS=$(SIGNAL_LAYERS)"

# Edits, routing in a scratch session on a DEF copy, then the routes joined
# to the edited database and the checks
$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/stamps/9_eco
	BUILD_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN) \
	  $(OPENROAD) -log $(ECO_DIR)/9_eco_edit.log $(COMMON)/metal_eco.tcl
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/9_eco_route.log $(COMMON)/metal_eco_route.tcl
	BUILD_DIR=$(ECO_DIR) $(OPENROAD) -log $(ECO_DIR)/9_eco.log $(COMMON)/metal_eco_close.tcl

# Final stage of the top on the ECO's database. The rows are full already,
# so fill adds nothing.
$(ECO_DIR)/stamps/8_final: $(ECO_DIR)/9_eco.odb FORCE | settings
	@$(STAMP) $@ $(ECO_DIR)/9_eco.odb $(SDC_FILE) $(REPAIR_SESSION) $(COMMON)/finish.tcl \
	  "FILL_CELLS=$(FILL_CELLS)"

$(ECO_DIR)/8_final.odb: $(ECO_DIR)/stamps/8_final
	BUILD_DIR=$(ECO_DIR) ROUTED=9_eco.odb CORNERS="slow fast" \
	  $(OPENROAD) -log $(ECO_DIR)/8_final.log $(COMMON)/finish.tcl

$(ECO_DIR)/stamps/gds: $(ECO_DIR)/8_final.odb FORCE | settings
	@$(STAMP) $@ $(ECO_DIR)/8_final.def $(KIT_LEFS) $(KIT_GDS) $(COMMON)/stream.py \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map "KLAYOUT=$(shell klayout -v)"

$(ECO_DIR)/$(DESIGN).gds: $(ECO_DIR)/stamps/gds
	$(call stream_gds,$(ECO_DIR))

eco: $(ECO_DIR)/9_eco.odb
eco-final: $(ECO_DIR)/8_final.odb
eco-gds: $(ECO_DIR)/$(DESIGN).gds
else
eco eco-final eco-gds:
	$(MAKE) LEVEL=npd_top $@
endif

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
judge-eco:
	rm -f $(JUDGED_DIR)/$(ECO_NAME).judged
	signoff run signoff/$(ECO_NAME).toml $(SIGNOFF_ARGS)
	sh $(COMMON)/judged.sh record npd_top-eco1 $(JUDGED_DIR)/$(ECO_NAME).judged

# ----------------------------------------------------------------------------
# The same checks on the top after its register file ECO
# ----------------------------------------------------------------------------
# The partition is unchanged, and the four-state simulation runs on the
# patched RTL.
.PHONY: own-checks-eco check-eco-xprop check-eco-scan check-eco-floorplan check-eco-flat-timing \
        check-eco-clock-insertion check-eco-analog-pair

ECO_CHECKS := build/checks/eco1

check-eco-xprop:
	XPROP_DESIGN=build/npd_top_eco1/src/designs/npd_top.json XPROP_BUILD_DIR=$(ECO_CHECKS)/xprop \
	  bash scripts/xprop/run.sh

check-eco-scan:
	TOP_NETLIST=build/signoff/npd_top-eco1/layout/final.v SCAN_BUILD_DIR=$(ECO_CHECKS)/scan \
	  bash scripts/scan_shift.sh npd_top

check-eco-floorplan:
	env LEVEL=npd_top CHECK_INPUT=build/npd_top_eco1/8_final.odb CHECK_PARTITION=build/npd_corr/8_final.odb \
	  openroad -threads 4 -no_init -exit scripts/check_floorplan.tcl

check-eco-flat-timing:
	FLAT_TOP_LEVEL=npd_top-eco1 FLAT_REPORT_DIR=$(ECO_CHECKS)/flat bash scripts/flat_timing.sh

check-eco-clock-insertion:
	FLAT_TOP_LEVEL=npd_top-eco1 FLAT_REPORT_DIR=$(ECO_CHECKS)/flat bash scripts/clock_insertion.sh

check-eco-analog-pair:
	bash scripts/analog_pair.sh build/npd_top_eco1/8_final.odb

own-checks-eco: check-eco-xprop check-eco-scan check-eco-floorplan check-eco-flat-timing \
  check-eco-clock-insertion check-eco-analog-pair
