# Revision B (palette mode): the frozen RTL and testbench, copied and patched under build/, then synthesized
# with revision A's rules when RUN is one of revision B's levels

REVB_RUN := privas_scc_revb
REVB_SRC := build/$(REVB_RUN)/src
REVB_RTL_PATCH := eco/palette_rtl.patch
REVB_TB_PATCH := eco/palette_tb.patch
REVB_PATCHES := $(REVB_RTL_PATCH) $(wildcard $(REVB_TB_PATCH))

# Compile order as for revision A, with the units that the patch adds
REVB_RTL_NAMES := $(sort $(notdir $(wildcard rtl/*.sv)) \
	$(shell sed -n 's|^+++ b/rtl/\([^/[:space:]]*\.sv\).*|\1|p' $(REVB_RTL_PATCH)))
REVB_RTL_FILES := $(REVB_SRC)/rtl/scc_pkg.sv \
	$(filter-out $(REVB_SRC)/rtl/scc_pkg.sv,$(addprefix $(REVB_SRC)/rtl/,$(REVB_RTL_NAMES)))

.PHONY: revb-src revb-synth function-revb
revb-src: $(REVB_SRC)/patched

revb-synth:
	$(MAKE) synth RUN=$(REVB_RUN)

# Function sign-off of revision B from its patched sources alone
function-revb: revb-src
	signoff run signoff/privas_scc_revb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/function_revb

# Patched copies
# The copy is made again only when the frozen sources or a patch change in content. A hunk must apply exactly,
# without fuzz, so that a moved line in the frozen sources stops the build instead of landing elsewhere.
$(REVB_SRC)/inputs.stamp: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(REVB_PATCHES),patches $(REVB_PATCHES))

$(REVB_SRC)/patched: $(REVB_SRC)/inputs.stamp
	rm -rf $(REVB_SRC)/rtl $(REVB_SRC)/tb $@
	cp -r rtl tb $(REVB_SRC)/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(REVB_SRC) < $(REVB_RTL_PATCH)
	@if [ -f $(REVB_TB_PATCH) ]; then \
	   patch -p1 -F0 -s --no-backup-if-mismatch -d $(REVB_SRC) < $(REVB_TB_PATCH); \
	 else \
	   echo "note: no $(REVB_TB_PATCH), so the testbench is copied unchanged"; \
	 fi
	touch $@

# Synthesis of the patched copy, with the same script, settings and stamps as revision A
ifneq ($(filter $(REVISION_B_LEVELS),$(RUN)),)
RTL_FILES := $(REVB_RTL_FILES)
$(SYNTH_DIR)/inputs.stamp: $(REVB_SRC)/patched
endif
