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
# Scan, spare cells, the clock tree and repair grew the synthesized cell
# area by 1.256 up to routing (run R15). At 52% that asks for 252 rows, a die
# of 1,364,580 um2, so the specification's die-area goal of 1,360,000 um2
# caps the core at 251 rows.
TARGET_UTILIZATION = 0.52
AREA_GROWTH        = 1.256
DIE_AREA_LIMIT     = 1360000
SRAM_HALO_PINS     = 10
SRAM_HALO_SIDES    = 20

# Scan, stitched after global placement
SCAN_CHAINS = 4
SCAN_STITCH = 1

# Spare cells, about 1% of the cell area, clocked from the partition's clock
SPARE_SHARE = 0.01
SPARE_CLOCK = clk

# Placement
# Metal1 holds the rails and cell pins and is reached only for pin access.
PLACE_DENSITY       = 0.60
PLACE_TIMING_DRIVEN = 1
SIGNAL_LAYERS       = Metal2-Metal5

# Picture, one colour for each lane
IMAGE_GROUPS = g_lane[0] g_lane[1]

# Port buffers, inserted ahead of the tree
BUFFER_PORTS = 1
PORT_BUFFER  = sg13g2_buf_2

# Clock tree
# Leaf clusters of 8 keep the kit's fanout limit. Buffers every 200 um and
# buf_8 leaves gave about 2.1 ns of insertion, against 2.4 ns with the
# default buf_16 tree at 100 um. An SRAM may lead the registers only by what
# its read path may take.
CTS_CLUSTER_SIZE          = 8
CTS_CLUSTER_DIAMETER      = 60
CTS_BUFFER_DISTANCE       = 200
CTS_ROOT_BUFFER           = sg13g2_buf_16
CTS_BUFFERS               = sg13g2_buf_8
CLOCKS_REPORTED           = clk_main
CLOCK_INSERTION_LIMIT     = 2.4
CLOCK_SKEW_LIMIT          = 0.3
MACRO_CLOCK_ADVANCE_LIMIT = 0.15

# Timing repair, slow and fast corners
# The setup margin covers the extraction's 12% of extra capacitance at the
# slow corner in sign-off.
SETUP_MARGIN = 0.10
HOLD_MARGIN  = 0.10

# Routing
# Every input gate gets a diode, since the top sees no antenna area through
# the abstract.
INPUT_DIODES       = 1
ANTENNA_CELL       = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
ROUTE_ADJUSTMENTS  = Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15

# ECO on the routed database
# Hold to 0.06 ns at the fast corner on extraction. The flat design read a
# grid SRAM's write enable 16 ps worse than the partition alone, and the
# router's repair on global routes left +0.024 ns.
ECO_HOLD_TARGET       = 0.06
ECO_CLOCK_SLEW_TARGET = 0.140
ECO_CLOCK_BUFFER      = sg13g2_buf_8

# Finish
# Plain fill cells only: the kit's decap cells break Metal1 spacing.
FILL_CELLS  = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
VIEW_SOURCE = 8_final.odb
