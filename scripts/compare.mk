# The 133 MHz grade's revision B, both revisions of the 150 MHz grade and the two changed levels against the
# 133 MHz grade's revision A: outline, rows, pins, SRAM places and grid

REFERENCE_DEF ?= build/privas_scc/layout/final.def
COMPARED_LEVELS := privas_scc_revb privas_scc_150 privas_scc_revb_150 privas_scc_eco1 privas_scc_revb_eco1

# The DEFs are taken as they stand, so a caller such as signoff must build every level first.
.PHONY: compare $(addprefix compare-,$(COMPARED_LEVELS))
compare: $(addprefix compare-,$(COMPARED_LEVELS))

$(addprefix compare-,$(COMPARED_LEVELS)): compare-%:
	@echo "$* against privas_scc"
	python3 scripts/compare_layouts.py $(REFERENCE_DEF) build/$*/layout/final.def
