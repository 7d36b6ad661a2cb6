# ============================================================================
# release.mk : full sign-off run and hand-off views
# ============================================================================

.PHONY: signoff signoff-corr signoff-top handoff

HANDOFF_DIR := build/handoff

# ----------------------------------------------------------------------------
# Sign-off, partition first
# ----------------------------------------------------------------------------
# Each level is rebuilt to GDS, then judged by the sign-off command, then by
# the project's own checks. A failing level does not stop the next one, so one
# run shows every open item; the target fails at the end if any step failed.

signoff:
	@status=0; \
	$(MAKE) signoff-corr || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

signoff-corr:
	$(MAKE) LEVEL=npd_corr gds views
	signoff run signoff/npd_corr.toml

signoff-top:
	$(MAKE) LEVEL=npd_top gds
	signoff run signoff/npd_top.toml

# ----------------------------------------------------------------------------
# Hand-off views for chip integration
# ----------------------------------------------------------------------------
# The netlists and parasitics are the ones the sign-off run extracted, so they
# match what was judged.

handoff:
	$(MAKE) LEVEL=npd_top views VIEW_SOURCE=8_final.odb
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/npd_top $(HANDOFF_DIR)/npd_corr $(HANDOFF_DIR)/pll_122m88
	cp build/npd_top/8_final.gds $(HANDOFF_DIR)/npd_top/npd_top.gds
	cp build/npd_top/npd_top.lef $(HANDOFF_DIR)/npd_top/npd_top.lef
	cp build/npd_top/npd_top_slow.lib build/npd_top/npd_top_typ.lib build/npd_top/npd_top_fast.lib $(HANDOFF_DIR)/npd_top/
	cp build/signoff/npd_top/layout/final.v $(HANDOFF_DIR)/npd_top/npd_top.v
	cp build/signoff/npd_top/parasitics/*.spef $(HANDOFF_DIR)/npd_top/
	cp constraints/npd_top.func.sdc constraints/npd_top.shift.sdc $(HANDOFF_DIR)/npd_top/
	cp build/npd_corr/8_final.gds $(HANDOFF_DIR)/npd_corr/npd_corr.gds
	cp build/npd_corr/npd_corr.lef build/npd_corr/npd_corr_slow.lib build/npd_corr/npd_corr_typ.lib build/npd_corr/npd_corr_fast.lib $(HANDOFF_DIR)/npd_corr/
	cp build/signoff/npd_corr/layout/final.v $(HANDOFF_DIR)/npd_corr/npd_corr.v
	cp build/signoff/npd_corr/parasitics/*.spef $(HANDOFF_DIR)/npd_corr/
	cp constraints/npd_corr.func.sdc constraints/npd_corr.shift.sdc $(HANDOFF_DIR)/npd_corr/
	cp views/pll_122m88.lef views/pll_122m88_slow.lib views/pll_122m88_typ.lib views/pll_122m88_fast.lib views/pll_122m88_model.sv $(HANDOFF_DIR)/pll_122m88/
	cd $(HANDOFF_DIR) && find . -type f | sort > MANIFEST
