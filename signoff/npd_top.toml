# ============================================================================
# npd_top.toml : sign-off configuration of the detector top level
# ============================================================================
include = "signoff/npd_top.limits.toml"
design = "designs/npd_top.json"

[files]
synth = "build/npd_top/1_synth.v"
odb   = "build/npd_top/8_final.odb"
gds   = "build/npd_top/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/npd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npd_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the functional ones
# ----------------------------------------------------------------------------
# Scan ports get a quarter of their chain's period in both modes
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0, 25]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 25]

# In shift the functional ports keep their functional budgets
[[timing.port]]
name     = ["tone_*"]
modes    = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name      = ["rpt_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name      = ["reg_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The grid SRAMs inside each partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name  = "pll_122m88"
lef   = "views/pll_122m88.lef"
lib   = { slow = "views/pll_122m88_slow.lib", typical = "views/pll_122m88_typ.lib", fast = "views/pll_122m88_fast.lib" }
model = ["views/pll_122m88_model.sv"]

[[macro]]
name = "npd_corr"
lef  = "build/npd_corr/npd_corr.lef"
gds  = "build/npd_corr/8_final.gds"
lib  = { slow = "build/npd_corr/npd_corr_slow.lib", typical = "build/npd_corr/npd_corr_typ.lib", fast = "build/npd_corr/npd_corr_fast.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the top's flops by scan flops and stitches nine chains through the partitions after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# In shift the test multiplexers pass rst_n straight to every main-domain and
# partition reset pin, so it is listed for that mode first.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode passes the rst_n pin straight to the main-domain and partition reset pins, and it stays high while the chains shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the chip reset asserts asynchronously and is released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.LOCK"]
reason = "PLL LOCK is asynchronous and is synchronized into both domains"

[[crossing]]
scheme = "synchroniser"
from   = ["*soft_reset_reg"]
reason = "CONTROL.SOFT_RESET is a level from the ref domain that requests the main-domain reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_ctl.reset_stage2_reg"]
reason = "the main-domain reset state is a level that STATUS.MAIN_RESET shows in the ref domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_xfer.request_reg", "u_cfg_xfer.acknowledge_reg"]
reason = "four-phase request and acknowledge of the configuration copy into the main domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stat_xfer.request_reg", "u_stat_xfer.acknowledge_reg"]
reason = "four-phase request and acknowledge of the status copy into the ref domain"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_xfer.transfer*"]
reason = "the committed set is held in the transfer register from the request until the acknowledge falls, and the main domain loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_stat_xfer.snapshot*"]
reason = "the status snapshot is held from the request until the acknowledge, and the ref domain loads its shadows on the synchronized request"
