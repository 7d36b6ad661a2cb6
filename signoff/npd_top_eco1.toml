# ============================================================================
# npd_top_eco1.toml : sign-off of the top's register file ECO
# ============================================================================
# Release 1.2's ECO configuration, judged at commit 2bd6763, where make
# builds the files it names.
include = ["signoff/npd_top.limits.toml", "signoff/npd_top.common.toml"]
name    = "npd_top-eco1"
design  = "build/npd_top_eco1/src/designs/npd_top.json"

# The patched RTL synthesized again is the reference of the equivalence proof.
[files]
synth = "build/npd_top_eco1/synth/1_synth.v"
odb   = "build/npd_top_eco1/8_final.odb"
gds   = "build/npd_top_eco1/8_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change of the released top
# ----------------------------------------------------------------------------
[frozen]
start  = "build/npd_top/8_final.odb"
keep   = ["base_layers", "pins", "outline"]
reason = "the change reconnects spare cells of release 1.1 with metal and via layers alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets that the ECO stage routed again, as its plan in
# build/npd_top_eco1/eco_plan.txt counts them
[[goal]]
figure = "nets_rerouted"
max = 41
