# ============================================================================
# npd_top.toml : sign-off configuration of the detector top level
# ============================================================================
include = ["signoff/npd_top.limits.toml", "signoff/npd_top.common.toml"]
design  = "designs/npd_top.json"

[files]
synth = "build/npd_top/1_synth.v"
odb   = "build/npd_top/8_final.odb"
gds   = "build/npd_top/8_final.gds"

