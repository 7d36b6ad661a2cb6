# ============================================================================
# npd_corr.toml : sign-off configuration of the correlator partition
# ============================================================================
include = "signoff/npd_corr.limits.toml"
design = "designs/npd_corr.json"

[files]
synth = "build/npd_corr/1_synth.v"
odb   = "build/npd_corr/8_final.odb"
gds   = "build/npd_corr/8_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/npd_corr.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npd_corr.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets: the top takes 60% of the period, the partition 40%
# ----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name      = ["bc_*", "scan_in*"]
input_pct = [0, 60]

[[timing.port]]
name      = ["rst_n"]
modes     = ["func"]
input_pct = [0, 60]

[[timing.port]]
name       = ["res_*", "scan_out*"]
output_pct = [0, 60]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The bench runs the whole detector around the partition, with the tone
# buffers and the PLL's behavioral model in place of its stub.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name  = "pll_122m88"
model = ["views/pll_122m88_model.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces the flops by scan flops and stitches four chains after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in shift the top passes its rst_n pin straight to this port through the test multiplexer, and it stays high while the chains shift"
