# ============================================================================
# Makefile : stage-by-stage build of the partition and the top
# ============================================================================

LEVEL       ?= npd_corr
NUM_THREADS ?= 4
PDK_ROOT    ?= /opt/pdk
FLOW_HOME   ?= /opt/orfs/flow

COMMON    := flow/common
LEVEL_DIR := flow/$(LEVEL)
BUILD_DIR := build/$(LEVEL)
STAMPS    := $(BUILD_DIR)/stamps
STAMP     := sh $(COMMON)/stamp.sh

.DEFAULT_GOAL := place

# A level's settings never come from the environment, where the make of
# another level, or of the other level's targets, has exported its own.
# Without this the top's clock tree was judged against the partition's
# insertion limit when the top was built from a target of the partition's
# make. RTL_FILES and SDC_FILE are handled below.
LEVEL_SETTINGS := DESIGN TOP_PARAMETERS MACROS EXTRA_LEFS EXTRA_LIBS_SLOW EXTRA_LIBS_TYP \
  EXTRA_LIBS_FAST EXTRA_GDS GDS_ALLOW_EMPTY DONT_USE_EXTRA ABC_SCRIPT SYNTH_OPTIONS \
  TARGET_UTILIZATION AREA_GROWTH DIE_AREA_LIMIT SRAM_HALO_PINS SRAM_HALO_SIDES SCAN_CHAINS SCAN_STITCH \
  SIGNAL_LAYERS PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_TIMING_KEEP VIEW_SOURCE IMAGE_GROUPS CHECK_SETUP_EXCUSED \
  BUFFER_PORTS PORT_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE \
  CTS_ROOT_BUFFER CTS_BUFFERS CLOCK_GROUP_EXTENT CLOCKS_REPORTED CLOCK_INSERTION_LIMIT \
  CLOCK_SKEW_LIMIT MACRO_CLOCK_ADVANCE_LIMIT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN \
  INPUT_DIODES ROUTE_ADJUSTMENTS ANTENNA_CELL ANTENNA_ITERATIONS FILL_CELLS CORR_VIEWS \
  ECO_HOLD_TARGET ECO_HOLD_PORTS ECO_CLOCK_SLEW_TARGET ECO_CLOCK_BUFFER ROUTED SPARE_SHARE SPARE_CLOCK SETUP_REPAIR_BUFFERING
$(foreach name,$(LEVEL_SETTINGS),$(if $(filter environment,$(origin $(name))),$(eval undefine $(name))))

-include $(LEVEL_DIR)/config.mk

# RTL as the level's design file lists it, and the flow SDC of the level,
# else its functional one. Settings from the level's file or the command line
# win. The environment is ignored, so that a level that calls make for
# another passes none of its own on.
ifeq ($(filter file command line,$(origin RTL_FILES)),)
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(LEVEL).json 2>/dev/null)
endif
ifeq ($(filter file command line,$(origin SDC_FILE)),)
SDC_FILE := $(firstword $(wildcard constraints/$(LEVEL).flow.sdc constraints/$(LEVEL).func.sdc))
endif

# Placed database that the views are written from
VIEW_SOURCE ?= 5_place.odb

export LEVEL DESIGN LEVEL_DIR BUILD_DIR NUM_THREADS PDK_ROOT FLOW_HOME
export RTL_FILES TOP_PARAMETERS SDC_FILE MACROS EXTRA_LEFS
export EXTRA_LIBS_SLOW EXTRA_LIBS_TYP EXTRA_LIBS_FAST DONT_USE_EXTRA
export ABC_SCRIPT SYNTH_OPTIONS TARGET_UTILIZATION AREA_GROWTH DIE_AREA_LIMIT
export SRAM_HALO_PINS SRAM_HALO_SIDES SCAN_CHAINS SCAN_STITCH SIGNAL_LAYERS
export PLACE_DENSITY PLACE_TIMING_DRIVEN PLACE_TIMING_KEEP VIEW_SOURCE IMAGE_GROUPS SPARE_SHARE SPARE_CLOCK

# ----------------------------------------------------------------------------
# Kit views, for the stamps
# ----------------------------------------------------------------------------

KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# Cell Liberty from the flow platform, as sign-off reads it
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
KIT_LEFS  := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
             $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef) \
             $(EXTRA_LEFS)
LIBS_slow := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
             $(EXTRA_LIBS_SLOW)
LIBS_typ  := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib) \
             $(EXTRA_LIBS_TYP)
LIBS_fast := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib) \
             $(EXTRA_LIBS_FAST)
RC_FILE   := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

YOSYS_VERSION    = $(shell yosys -V)
OPENROAD_VERSION = $(shell openroad -version)

# Scripts and settings that every OpenROAD stage reads
SESSION := $(COMMON)/open.tcl $(COMMON)/kit.tcl $(COMMON)/reports.tcl $(RC_FILE) \
           "OPENROAD=$(OPENROAD_VERSION)" "DESIGN=$(DESIGN)" "DONT_USE_EXTRA=$(DONT_USE_EXTRA)"

OPENROAD = openroad -no_init -exit -threads $(NUM_THREADS)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan scan pdn place congestion views image check clean settings ci ci-corr FORCE

synth:      $(BUILD_DIR)/1_synth.v
floorplan:  $(BUILD_DIR)/2_floorplan.odb
scan:       $(BUILD_DIR)/3_scan.odb
pdn:        $(BUILD_DIR)/4_pdn.odb
place:      $(BUILD_DIR)/5_place.odb
check:      $(BUILD_DIR)/5_place.check
congestion: $(BUILD_DIR)/5_place_congestion.log
views:      $(BUILD_DIR)/$(DESIGN).lef $(foreach corner,slow typ fast,$(BUILD_DIR)/$(DESIGN)_$(corner).lib)
image:      $(BUILD_DIR)/$(DESIGN)_place.png

settings:
	@test -f $(LEVEL_DIR)/config.mk || { echo "no settings in $(LEVEL_DIR)/config.mk"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "no RTL for $(LEVEL): designs/$(LEVEL).json lists none"; exit 1; }
	@test -n "$(SDC_FILE)" || { echo "no SDC for $(LEVEL): constraints/$(LEVEL).flow.sdc or .func.sdc, or SDC_FILE="; exit 1; }

# Synthesis
$(STAMPS)/1_synth: $(RTL_FILES) FORCE | settings
	@$(STAMP) $@ $(RTL_FILES) $(LIBS_slow) $(COMMON)/synth.tcl $(COMMON)/kit.tcl \
	  $(COMMON)/$(ABC_SCRIPT) $(COMMON)/unbuffer.v "YOSYS=$(YOSYS_VERSION)" \
	  "DESIGN=$(DESIGN)" "TOP_PARAMETERS=$(TOP_PARAMETERS)" "SYNTH_OPTIONS=$(SYNTH_OPTIONS)" \
	  "DONT_USE_EXTRA=$(DONT_USE_EXTRA)"

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth
	TMPDIR=/tmp yosys -q -l $(BUILD_DIR)/1_synth.log -c $(COMMON)/synth.tcl
	mv $@.partial $@
	@sed -n '/Chip area/p;/cells$$/p' $(BUILD_DIR)/synth_stat.txt | head -3

# Floorplan, macros and pins
$(STAMPS)/2_floorplan: $(BUILD_DIR)/1_synth.v FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/1_synth.v $(SDC_FILE) $(KIT_LEFS) $(LIBS_slow) $(SESSION) \
	  $(COMMON)/floorplan.tcl $(wildcard $(LEVEL_DIR)/floorplan.tcl $(LEVEL_DIR)/macros.tcl $(LEVEL_DIR)/pins.tcl) \
	  "TARGET_UTILIZATION=$(TARGET_UTILIZATION)" "AREA_GROWTH=$(AREA_GROWTH)" "DIE_AREA_LIMIT=$(DIE_AREA_LIMIT)" \
	  "SRAM_HALO_PINS=$(SRAM_HALO_PINS)" "SRAM_HALO_SIDES=$(SRAM_HALO_SIDES)"

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log $(COMMON)/floorplan.tcl

# Scan flops, before the grid
$(STAMPS)/3_scan: $(BUILD_DIR)/2_floorplan.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/2_floorplan.odb $(SDC_FILE) $(LIBS_slow) $(SESSION) \
	  $(COMMON)/scan.tcl "SCAN_CHAINS=$(SCAN_CHAINS)"

$(BUILD_DIR)/3_scan.odb: $(STAMPS)/3_scan
	$(OPENROAD) -log $(BUILD_DIR)/3_scan.log $(COMMON)/scan.tcl

# Power grid
$(STAMPS)/4_pdn: $(BUILD_DIR)/3_scan.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/3_scan.odb $(SDC_FILE) $(LIBS_slow) $(SESSION) \
	  $(COMMON)/pdn.tcl $(LEVEL_DIR)/pdn.tcl

$(BUILD_DIR)/4_pdn.odb: $(STAMPS)/4_pdn
	$(OPENROAD) -log $(BUILD_DIR)/4_pdn.log $(COMMON)/pdn.tcl

# Global and detailed placement
$(STAMPS)/5_place: $(BUILD_DIR)/4_pdn.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/4_pdn.odb $(SDC_FILE) $(LIBS_slow) $(SESSION) \
	  $(COMMON)/place.tcl $(COMMON)/spares.tcl "PLACE_DENSITY=$(PLACE_DENSITY)" \
	  "PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)" "PLACE_TIMING_KEEP=$(PLACE_TIMING_KEEP)" "SCAN_CHAINS=$(SCAN_CHAINS)" "SCAN_STITCH=$(SCAN_STITCH)" \
	  "SIGNAL_LAYERS=$(SIGNAL_LAYERS)" "SPARE_SHARE=$(SPARE_SHARE)" "SPARE_CLOCK=$(SPARE_CLOCK)"

$(BUILD_DIR)/5_place.odb: $(STAMPS)/5_place
	$(OPENROAD) -log $(BUILD_DIR)/5_place.log $(COMMON)/place.tcl

# Gate checks on the placed database
$(STAMPS)/5_place.check: $(BUILD_DIR)/5_place.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb $(SDC_FILE) $(LIBS_slow) $(SESSION) $(COMMON)/check.tcl

$(BUILD_DIR)/5_place.check: $(STAMPS)/5_place.check
	$(OPENROAD) -log $@.log $(COMMON)/check.tcl
	mv $@.log $@

# Trial global route of the placed database, saved nowhere
$(STAMPS)/5_place_congestion: $(BUILD_DIR)/5_place.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb $(SDC_FILE) $(LIBS_slow) $(SESSION) $(COMMON)/congestion.tcl \
	  "SIGNAL_LAYERS=$(SIGNAL_LAYERS)"

$(BUILD_DIR)/5_place_congestion.log: $(STAMPS)/5_place_congestion
	$(OPENROAD) -log $@.partial $(COMMON)/congestion.tcl
	mv $@.partial $@

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

.PHONY: cts route final gds netlist

cts:     $(BUILD_DIR)/6_cts.odb
route:   $(BUILD_DIR)/7_route.odb
final:   $(BUILD_DIR)/8_final.odb
netlist: $(BUILD_DIR)/$(DESIGN).v
gds:     $(BUILD_DIR)/$(DESIGN).gds

export BUFFER_PORTS PORT_BUFFER
export CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUFFER_DISTANCE CTS_ROOT_BUFFER CTS_BUFFERS
export CLOCKS_REPORTED CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT MACRO_CLOCK_ADVANCE_LIMIT
export SETUP_MARGIN HOLD_MARGIN
export INPUT_DIODES ROUTE_ADJUSTMENTS ANTENNA_CELL ANTENNA_ITERATIONS FILL_CELLS SETUP_REPAIR_BUFFERING

# Settings and scripts that the repair stages read, with both corners loaded
REPAIR_SESSION := $(SESSION) $(LIBS_slow) $(LIBS_fast) \
  "CLOCKS_REPORTED=$(CLOCKS_REPORTED)" "SETUP_MARGIN=$(SETUP_MARGIN)" "HOLD_MARGIN=$(HOLD_MARGIN)" \
  "CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)" "CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)" \
  "MACRO_CLOCK_ADVANCE_LIMIT=$(MACRO_CLOCK_ADVANCE_LIMIT)" \
  "SIGNAL_LAYERS=$(SIGNAL_LAYERS)"

# Clock tree with setup and hold repair
$(STAMPS)/6_cts: $(BUILD_DIR)/5_place.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb $(SDC_FILE) $(REPAIR_SESSION) $(COMMON)/cts.tcl \
	  $(wildcard $(LEVEL_DIR)/clock_tree.tcl) "BUFFER_PORTS=$(BUFFER_PORTS)" "PORT_BUFFER=$(PORT_BUFFER)" \
	  "CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE)" "CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER)" \
	  "CTS_BUFFER_DISTANCE=$(CTS_BUFFER_DISTANCE)" "CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER)" \
	  "CTS_BUFFERS=$(CTS_BUFFERS)"

$(BUILD_DIR)/6_cts.odb: $(STAMPS)/6_cts
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/6_cts.log $(COMMON)/cts.tcl

# Input diodes, global and detailed routing, antenna repair
$(STAMPS)/7_route: $(BUILD_DIR)/6_cts.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/6_cts.odb $(SDC_FILE) $(REPAIR_SESSION) $(COMMON)/route.tcl \
	  "INPUT_DIODES=$(INPUT_DIODES)" "ANTENNA_CELL=$(ANTENNA_CELL)" \
	  "ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS)" "ROUTE_ADJUSTMENTS=$(ROUTE_ADJUSTMENTS)" \
	  "SETUP_REPAIR_BUFFERING=$(SETUP_REPAIR_BUFFERING)"

$(BUILD_DIR)/7_route.odb: $(STAMPS)/7_route
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/7_route.log $(COMMON)/route.tcl

# ECO on the routed database, for a level that sets a hold target
# The plan chooses the edits from the extracted routes, with the typical
# corner loaded for the clock slew limit. The ECO makes them on a fresh copy
# of the routed database and routes the changes again.
ROUTED := $(if $(ECO_HOLD_TARGET),7_eco.odb,7_route.odb)
export ROUTED ECO_HOLD_TARGET ECO_HOLD_PORTS ECO_CLOCK_SLEW_TARGET ECO_CLOCK_BUFFER

$(STAMPS)/7_eco: $(BUILD_DIR)/7_route.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/7_route.odb $(SDC_FILE) $(REPAIR_SESSION) $(LIBS_typ) \
	  $(COMMON)/eco_plan.tcl $(COMMON)/eco.tcl \
	  $(wildcard $(LEVEL_DIR)/wire_rc.tcl $(LEVEL_DIR)/eco_clock.tcl $(LEVEL_DIR)/partition_clock.tcl) "ANTENNA_CELL=$(ANTENNA_CELL)" "ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS)" \
	  "ROUTE_ADJUSTMENTS=$(ROUTE_ADJUSTMENTS)" "ECO_HOLD_TARGET=$(ECO_HOLD_TARGET)" "ECO_HOLD_PORTS=$(ECO_HOLD_PORTS)" \
	  "ECO_CLOCK_SLEW_TARGET=$(ECO_CLOCK_SLEW_TARGET)" "ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER)"

$(BUILD_DIR)/7_eco.odb: $(STAMPS)/7_eco
	CORNERS="slow typ fast" $(OPENROAD) -log $(BUILD_DIR)/7_eco_plan.log $(COMMON)/eco_plan.tcl
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/7_eco.log $(COMMON)/eco.tcl

# Fill, final database, netlist and DEF, extracted timing
$(STAMPS)/8_final: $(BUILD_DIR)/$(ROUTED) FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/$(ROUTED) $(SDC_FILE) $(REPAIR_SESSION) $(COMMON)/finish.tcl \
	  "FILL_CELLS=$(FILL_CELLS)"

$(BUILD_DIR)/8_final.odb: $(STAMPS)/8_final
	CORNERS="slow fast" $(OPENROAD) -log $(BUILD_DIR)/8_final.log $(COMMON)/finish.tcl

$(BUILD_DIR)/$(DESIGN).v $(BUILD_DIR)/8_final.def $(BUILD_DIR)/8_final.spef: $(BUILD_DIR)/8_final.odb

# GDS streamed from the final DEF with the kit's layouts
# The SRAM layouts hold empty placeholder cells, which are allowed.
KIT_GDS         := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                   $(foreach macro,$(MACROS),$(KIT)/sg13g2_sram/gds/$(macro).gds) $(EXTRA_GDS)
GDS_ALLOW_EMPTY ?= RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2

$(STAMPS)/gds: $(BUILD_DIR)/8_final.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/8_final.def $(KIT_LEFS) $(KIT_GDS) $(COMMON)/stream.py \
	  $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map "KLAYOUT=$(shell klayout -v)"

# The sign-off configuration reads the same file as 8_final.gds.
define stream_gds
	klayout -b -r $(COMMON)/stream.py -rd tech_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" \
	  -rd def_file=$(1)/8_final.def -rd top=$(DESIGN) -rd out_file=$@.partial \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(1)/gds.log 2>&1 || { tail $(1)/gds.log; exit 1; }
	mv $@.partial $@
	ln -f $@ $(1)/8_final.gds
	@grep -E '^\[(INFO\] wrote|ERROR)' $(1)/gds.log
endef

$(BUILD_DIR)/$(DESIGN).gds: $(STAMPS)/gds
	$(call stream_gds,$(BUILD_DIR))

# Views for the level above, one session for each corner
$(STAMPS)/view_%: $(BUILD_DIR)/$(VIEW_SOURCE) FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/$(VIEW_SOURCE) $(SDC_FILE) $(LIBS_$*) $(SESSION) $(COMMON)/views.tcl \
	  $(wildcard $(BUILD_DIR)/$(basename $(VIEW_SOURCE))_$*.spef)

$(BUILD_DIR)/$(DESIGN)_%.lib: $(STAMPS)/view_%
	CORNER=$* $(OPENROAD) -log $(BUILD_DIR)/view_$*.log $(COMMON)/views.tcl

$(BUILD_DIR)/$(DESIGN).lef: $(STAMPS)/view_slow
	CORNER=slow VIEW=lef $(OPENROAD) -log $(BUILD_DIR)/view_lef.log $(COMMON)/views.tcl

# Layout picture
$(STAMPS)/image: $(BUILD_DIR)/5_place.odb FORCE | settings
	@$(STAMP) $@ $(BUILD_DIR)/5_place.odb $(SESSION) $(COMMON)/image.tcl "IMAGE_GROUPS=$(IMAGE_GROUPS)"

$(BUILD_DIR)/$(DESIGN)_place.png: $(STAMPS)/image
	QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit -log $(BUILD_DIR)/image.log $(COMMON)/image.tcl

clean:
	rm -rf $(BUILD_DIR)

FORCE:

.PRECIOUS: $(STAMPS)/view_%

# ----------------------------------------------------------------------------
# Level shortcuts and the CI gate
# ----------------------------------------------------------------------------

npd_corr-%:
	$(MAKE) LEVEL=npd_corr $*

ci-corr:
	$(MAKE) LEVEL=npd_corr check

ci:
	bash scripts/ci.sh

-include flow/npd_top/rules.mk
-include scripts/checks.mk
-include flow/release.mk
-include flow/handoff_chip.mk
-include flow/derated.mk
