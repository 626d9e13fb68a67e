# Release 1.4's change of function (CACHE_OFF) on both revisions at 133 MHz. Revision A's frozen sources and
# revision B's patched copy are copied and patched again under build/, then synthesized with revision A's rules
# when RUN is one of the changed levels.

ECO1_RUN := privas_scc_eco1
ECO1_SRC := build/$(ECO1_RUN)/src
ECO1_RTL_PATCH := eco/cache_off_rtl.patch
ECO1_TB_PATCH := eco/cache_off_tb.patch
ECO1_PATCHES := $(ECO1_RTL_PATCH) $(wildcard $(ECO1_TB_PATCH))

REVB_ECO1_RUN := privas_scc_revb_eco1
REVB_ECO1_SRC := build/$(REVB_ECO1_RUN)/src
REVB_ECO1_RTL_PATCH := eco/cache_off_revb_rtl.patch
REVB_ECO1_TB_PATCH := eco/cache_off_revb_tb.patch
REVB_ECO1_PATCHES := $(REVB_ECO1_RTL_PATCH) $(wildcard $(REVB_ECO1_TB_PATCH))

# The change adds no unit, so the compile order is that of the sources it patches
ECO1_RTL_FILES := $(ECO1_SRC)/rtl/scc_pkg.sv \
	$(filter-out $(ECO1_SRC)/rtl/scc_pkg.sv,$(addprefix $(ECO1_SRC)/rtl/,$(sort $(notdir $(wildcard rtl/*.sv)))))
REVB_ECO1_RTL_FILES := $(REVB_ECO1_SRC)/rtl/scc_pkg.sv \
	$(filter-out $(REVB_ECO1_SRC)/rtl/scc_pkg.sv,$(addprefix $(REVB_ECO1_SRC)/rtl/,$(REVB_RTL_NAMES)))

.PHONY: eco1-src revb-eco1-src eco1-synth revb-eco1-synth function-eco1 function-revb-eco1
eco1-src: $(ECO1_SRC)/patched
revb-eco1-src: $(REVB_ECO1_SRC)/patched

eco1-synth:
	$(MAKE) synth RUN=$(ECO1_RUN)

revb-eco1-synth:
	$(MAKE) synth RUN=$(REVB_ECO1_RUN)

# Function sign-off of each changed design from its patched sources alone
function-eco1: eco1-src
	signoff run signoff/$(ECO1_RUN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/function_eco1

function-revb-eco1: revb-eco1-src
	signoff run signoff/$(REVB_ECO1_RUN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
		--out build/signoff/function_revb_eco1

# Landing test: revision A's changed design through lock, design and bench. Its coverage and mutants run in its
# sign-off and in make function-eco1.
.PHONY: bench-eco1
bench-eco1: eco1-src
	signoff run signoff/$(ECO1_RUN).toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_eco1

ci: bench-eco1

# Patched copies
# Folders $(2) and the model are copied into $(1), then patched by $(3) and by $(4) where that exists. Both
# patches apply without fuzz, as for revision B, so that a moved line stops the build instead of landing elsewhere.
define patched_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/patched
	mkdir -p $(1)/model
	cp -r $(2) $(1)/
	cp model/*.py $(1)/model/
	patch -p1 -F0 -s --no-backup-if-mismatch -d $(1) < $(3)
	@if [ -f $(4) ]; then \
	   patch -p1 -F0 -s --no-backup-if-mismatch -d $(1) < $(4); \
	 else \
	   echo "note: no $(4), so the testbench and the model are copied unchanged"; \
	 fi
	touch $(1)/patched
endef

# Revision B's copy is made from the same sources and patches, so their sums stand for its content
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py))

$(ECO1_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(ECO1_PATCHES),patches $(ECO1_PATCHES))

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.stamp
	$(call patched_copy,$(ECO1_SRC),rtl tb,$(ECO1_RTL_PATCH),$(ECO1_TB_PATCH))

$(REVB_ECO1_SRC)/inputs.stamp: FORCE
	$(call stamp,$(ECO1_SOURCES) $(REVB_PATCHES) $(REVB_ECO1_PATCHES),patches $(REVB_PATCHES) $(REVB_ECO1_PATCHES))

$(REVB_ECO1_SRC)/patched: $(REVB_ECO1_SRC)/inputs.stamp $(REVB_SRC)/patched
	$(call patched_copy,$(REVB_ECO1_SRC),$(REVB_SRC)/rtl $(REVB_SRC)/tb,$(REVB_ECO1_RTL_PATCH),$(REVB_ECO1_TB_PATCH))

# Synthesis of a changed copy, with the same script, settings and stamps as revision A
ifeq ($(RUN),$(ECO1_RUN))
RTL_FILES := $(ECO1_RTL_FILES)
$(SYNTH_DIR)/inputs.stamp: $(ECO1_SRC)/patched
endif

ifeq ($(RUN),$(REVB_ECO1_RUN))
RTL_FILES := $(REVB_ECO1_RTL_FILES)
$(SYNTH_DIR)/inputs.stamp: $(REVB_ECO1_SRC)/patched
endif
