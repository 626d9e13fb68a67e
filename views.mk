# Hand-off views of a routed layout: make views RUN=privas_scc (revision A) or RUN=privas_scc_revb

VIEWS_DIR := build/$(RUN)/views

# The views read a finished layout and never remake it, so make gds must have run. The layout folder is named by
# its full path, for which no rule exists, because the flow's own targets would rerun every stage whose stamp
# differs (a thread count or a changed tools.mk is enough).
VIEWS_LAYOUT ?= $(CURDIR)/build/$(RUN)/layout
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEW_CORNERS := slow typ fast
VIEW_SCRIPTS := flow/settings.tcl tools/tools.mk tools/view_hooks.tcl $(LIBERTY_FILES)

VIEW_FILES := $(addprefix $(VIEWS_DIR)/privas_scc,.gds .v .pg.v .lef .sdc .shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),.$(corner).spef _$(corner).lib))

.PHONY: views check-model
views: $(VIEW_FILES)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

$(VIEWS_LOGS):
	mkdir -p $@

# GDS
$(VIEWS_DIR)/privas_scc.gds: $(VIEWS_LAYOUT)/final.gds | $(VIEWS_LOGS)
	cp $< $@

# Netlists
$(VIEWS_DIR)/privas_scc.pg.v: $(VIEWS_DIR)/privas_scc.v
$(VIEWS_DIR)/privas_scc.v: $(VIEWS_LAYOUT)/final.odb flow/write_netlists.tcl $(VIEW_SCRIPTS) | $(VIEWS_LOGS)
	$(call timed,netlists,$(call write_view,write_netlists,$(VIEWS_LAYOUT),$(VIEWS_DIR),$(VIEWS_LOGS)/netlists.log),$(VIEWS_LOGS)/netlists.log)

# Parasitics
$(VIEWS_DIR)/privas_scc.%.spef: $(VIEWS_LAYOUT)/final.odb flow/write_spef.tcl $(VIEW_SCRIPTS) | $(VIEWS_LOGS)
	$(call timed,parasitics at $*,$(call write_view,write_spef,$(VIEWS_LAYOUT),$(VIEWS_DIR),$(VIEWS_LOGS)/spef_$*.log,CORNER=$*),$(VIEWS_LOGS)/spef_$*.log)

# Mean clock arrivals under the block's own constraints, which both modes share
$(VIEWS_DIR)/clock_latency.%.txt: $(VIEWS_DIR)/privas_scc.%.spef flow/clock_latency.tcl constraints/privas_scc.sdc $(VIEW_SCRIPTS)
	$(call timed,clock arrival at $*,$(call write_view,clock_latency,$(VIEWS_LAYOUT),$(VIEWS_DIR),$(VIEWS_LOGS)/latency_$*.log,CORNER=$* SIGNOFF_MODE=func),$(VIEWS_LOGS)/latency_$*.log)

# Standalone constraints
VIEW_LATENCIES := $(VIEWS_DIR)/clock_latency.slow.txt $(VIEWS_DIR)/clock_latency.fast.txt
$(VIEWS_DIR)/privas_scc.sdc: $(VIEW_LATENCIES) constraints/privas_scc.sdc scripts/standalone_sdc.tcl
	tclsh scripts/standalone_sdc.tcl constraints/privas_scc.sdc func $(VIEW_LATENCIES) $(RUN) $@
$(VIEWS_DIR)/privas_scc.shift.sdc: $(VIEW_LATENCIES) constraints/privas_scc.sdc scripts/standalone_sdc.tcl
	tclsh scripts/standalone_sdc.tcl constraints/privas_scc.sdc shift $(VIEW_LATENCIES) $(RUN) $@

# Abstract
$(VIEWS_DIR)/privas_scc.lef: $(VIEWS_LAYOUT)/final.odb flow/write_abstract.tcl $(VIEW_SCRIPTS) | $(VIEWS_LOGS)
	$(call timed,abstract,$(call write_view,write_abstract,$(VIEWS_LAYOUT),$(VIEWS_DIR),$(VIEWS_LOGS)/abstract.log),$(VIEWS_LOGS)/abstract.log)

# Timing models, one corner a session
$(VIEWS_DIR)/privas_scc_%.lib: $(VIEWS_DIR)/privas_scc.%.spef $(VIEWS_DIR)/privas_scc.sdc flow/write_liberty.tcl $(VIEW_SCRIPTS)
	$(call timed,timing model at $*,$(call write_view,write_liberty,$(VIEWS_LAYOUT),$(VIEWS_DIR),$(VIEWS_LOGS)/liberty_$*.log,CORNER=$*),$(VIEWS_LOGS)/liberty_$*.log)

# Timing model against the flat layout
# The resets are bounded by set_max_delay -ignore_clock_latency, which Liberty can't hold, so the model times them
# against the clock pin and they are left out. 10 ps is a fifth of the hold uncertainty.
MODEL_TOLERANCE := 0.010
MODEL_UNCOMPARED := core_rst_n ring_rst_n
MODEL_CHECK_DIR := $(VIEWS_DIR)/model_check
MODEL_DIR ?= $(VIEWS_DIR)

check-model: $(foreach corner,slow fast,$(VIEWS_DIR)/privas_scc.$(corner).spef $(MODEL_DIR)/privas_scc_$(corner).lib) \
		$(VIEWS_DIR)/privas_scc.v $(VIEWS_DIR)/privas_scc.sdc scripts/check_model.tcl
	@mkdir -p $(MODEL_CHECK_DIR)
	@status=0; for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(LIBERTY_slow)"; else libs="$(LIBERTY_fast)"; fi; \
	  echo "timing model at the $$corner corner"; \
	  rm -f $(MODEL_CHECK_DIR)/flat_$$corner.txt $(MODEL_CHECK_DIR)/model_$$corner.txt; \
	  env ROLE=flat LIBERTY_FILES="$$libs" NETLIST=$(VIEWS_DIR)/privas_scc.v DESIGN=privas_scc \
	    SDC=$(VIEWS_DIR)/privas_scc.sdc SPEF=$(VIEWS_DIR)/privas_scc.$$corner.spef OUTPUT=$(MODEL_CHECK_DIR)/flat_$$corner.txt \
	    sta -no_splash -threads $(THREADS) -exit scripts/check_model.tcl > $(MODEL_CHECK_DIR)/flat_$$corner.log 2>&1 \
	    || { tail -n 5 $(MODEL_CHECK_DIR)/flat_$$corner.log; echo "MODEL FAIL: no flat timing at $$corner"; exit 1; }; \
	  env ROLE=model MODEL=$(MODEL_DIR)/privas_scc_$$corner.lib NETLIST=$(VIEWS_DIR)/privas_scc.v DESIGN=privas_scc \
	    SDC=$(VIEWS_DIR)/privas_scc.sdc OUTPUT=$(MODEL_CHECK_DIR)/model_$$corner.txt \
	    sta -no_splash -threads $(THREADS) -exit scripts/check_model.tcl > $(MODEL_CHECK_DIR)/model_$$corner.log 2>&1 \
	    || { tail -n 5 $(MODEL_CHECK_DIR)/model_$$corner.log; echo "MODEL FAIL: no model timing at $$corner"; exit 1; }; \
	  env ROLE=compare UNCOMPARED="$(MODEL_UNCOMPARED)" tclsh scripts/check_model.tcl \
	    $(MODEL_CHECK_DIR)/flat_$$corner.txt $(MODEL_CHECK_DIR)/model_$$corner.txt $(MODEL_TOLERANCE) \
	    > $(MODEL_CHECK_DIR)/compare_$$corner.txt 2>&1 || status=1; \
	  cat $(MODEL_CHECK_DIR)/compare_$$corner.txt; \
	done; exit $$status
