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

# Spare cells, about 1% of the cell area, clocked from the main clock's root
SPARE_SHARE = 0.01
SPARE_CLOCK = u_pll/CLK_OUT

# Placement
# The top routes signals up to TopMetal1 and keeps TopMetal2 for power.
# Global placement is timing-driven but keeps none of its trial buffers,
# since the chains are stitched after it through the partitions' scan nets.
PLACE_DENSITY              = 0.60
export SIGNAL_LAYERS       = Metal2-TopMetal1
export PLACE_TIMING_DRIVEN = 1
export PLACE_TIMING_KEEP   = 0

# Constraint check
# check_setup lists rst_n, which is bounded by set_max_delay alone, and the
# forwarded clocks fe_clk and ctl_clk, which carry no data. It also lists the
# first stages of the two LOCK synchronizers under "There are 4 unconstrained
# endpoints", because the bound from u_pll/LOCK, a pin without an arc, starts
# no clocked path. Both forms that clear this are refused by sign-off. An
# input delay on the pin from a virtual clock gives "set_input_delay on an
# inner pin replaces the paths that reach it", and a clock on the pin gives
# "lock_async: 8.138 ns, and neither the design's clocks nor a
# [[timing.clock]] period_ns gives its limit". The two pins stay excused.
export CHECK_SETUP_EXCUSED = rst_n fe_clk ctl_clk u_reset_ctl.u_lock_main_sync.sampled_reg/D \
  u_reset_ctl.u_lock_ref_sync.sampled_reg/D

# Port buffers, inserted ahead of the tree
BUFFER_PORTS = 1
PORT_BUFFER  = sg13g2_buf_2

# Clock tree
# The trunk, the H and the band nodes are built by clock_tree.tcl. The tree
# builder takes only the groups below them, with leaf clusters of 8 for the
# kit's fanout limit. Groups span 250 um at most, and with buffers 200 um
# apart their roots drove 16 to 32 clusters, so the distance is 50 um.
# Clusters of 60 um left three clock pins at 169 ps of slew at the typical
# corner, against 150 ps, so they span 40 um.
CTS_CLUSTER_SIZE     = 8
CTS_CLUSTER_DIAMETER = 40
CTS_BUFFER_DISTANCE  = 50
CTS_ROOT_BUFFER      = sg13g2_buf_16
CTS_BUFFERS          = sg13g2_buf_8
export CLOCK_GROUP_EXTENT = 250
CLOCKS_REPORTED      = clk_main clk_ref

# Timing repair, slow and fast corners
# Extraction gave 15 to 35% more wire capacitance than the global routes on
# the long nets between the cross and the north band, and took 1 ns off a
# path that met with 0.1 ns at global route, so the top repairs with wider
# margins on setup, slew and capacitance.
SETUP_MARGIN       = 0.50
HOLD_MARGIN        = 0.10
export SLEW_MARGIN = 25
export CAP_MARGIN  = 25

# Routing
# The top routes signals up to TopMetal1 and keeps TopMetal2 for power.
# Setup repair on the global routes adds no buffers, since it strung them in
# chains here (run R18).
SETUP_REPAIR_BUFFERING = 0
ANTENNA_CELL       = sg13g2_antennanp
ANTENNA_ITERATIONS = 5
# Layer adjustments below the partition's keep more tracks for the central
# channel, which carries the traffic between the bands.
ROUTE_ADJUSTMENTS  = Metal2 0.45 Metal3 0.35 Metal4 0.15 Metal5 0.15 TopMetal1 0.15

# ECO on the routed database
# Hold to 0.1 ns at the fast corner on extraction, since sign-off read the
# PLL pins 30 ps worse than the flow, and register clock slew to 140 ps at
# the typical corner, against sign-off's 150 ps.
ECO_HOLD_TARGET       = 0.10
# Output ports are held to the same target through their port buffers, for
# the chip-level constraints, which time each output bus by its earliest bit.
ECO_HOLD_PORTS        = 1
ECO_CLOCK_SLEW_TARGET = 0.140
ECO_CLOCK_BUFFER      = sg13g2_buf_8

# Finish
FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# GDS: the partition's own GDS is merged with the kit's layouts. The PLL is
# a black box with no layout of its own, so its cell stays empty.
EXTRA_GDS       = $(CORR_VIEWS)/npd_corr.gds
GDS_ALLOW_EMPTY = RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)|pll_122m88$$
