# correlation of the flow's timer with sign-off's on a level's final layout
CORR_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff/$(LEVEL)
CORR_DIR ?= $(BUILD_ROOT)/correlation/$(LEVEL)
CORR_SPEF ?= $(BUILD_DIR)/6_final.spef
CORR_SLOW_CORNER := slow_1p08V_125C
CORR_FAST_CORNER := fast_1p32V_m40C

# the aim in ps, and whether a miss fails the target
CORR_AIM_PS ?= 20
CORR_AIM_FAILS ?= 1

# pins whose full paths each session also reports
CORR_DETAIL ?=

# one sign-off session: role, sign-off's corner name, Liberty of the corner
CORR_SIGNOFF = CORR_VIEW=signoff CORR_CORNER=$(1) CORR_SIGNOFF_CORNER=$(2) CORR_LIBS="$(3)" CORR_MODE=func \
	    CORR_DB=$(CORR_SIGNOFF_DIR)/layout/final.odb CORR_SPEF=$(CORR_SIGNOFF_DIR)/parasitics/$(2).spef \
	    CORR_SDC=$(SDC) CORR_OUT=$(CORR_DIR)/signoff.$(1).tsv CORR_DETAIL="$(CORR_DETAIL)" \
	    $(OPENROAD) -exit -no_splash -no_init -threads 1 scripts/correlation/correlate.tcl \
	    > $(CORR_DIR)/signoff.$(1).log 2>&1 || { tail -n 5 $(CORR_DIR)/signoff.$(1).log; exit 1; }

.PHONY: correlate
correlate:
	@for input in $(BUILD_DIR)/6_final.odb $(CORR_SPEF) $(CORR_SIGNOFF_DIR)/layout/final.odb \
	    $(CORR_SIGNOFF_DIR)/parasitics/$(CORR_SLOW_CORNER).spef $(CORR_SIGNOFF_DIR)/parasitics/$(CORR_FAST_CORNER).spef; do \
	    test -f $$input || { echo "correlate: no $$input"; exit 1; }; \
	done
	@mkdir -p $(CORR_DIR)
	@rm -f $(CORR_DIR)/*.tsv $(CORR_DIR)/*.rpt $(CORR_DIR)/correlation.rst
	@ln -sf $(abspath $(CORR_SPEF)) $(CORR_DIR)/flow.spef
	@CORR_VIEW=flow CORR_STAGE=6_final CORR_SPEF=$(CORR_DIR)/flow.spef CORR_OUT=$(CORR_DIR)/flow.tsv CORR_DETAIL="$(CORR_DETAIL)" \
	    $(LAYOUT) scripts/correlation/correlate.tcl > $(CORR_DIR)/flow.log 2>&1 || { tail -n 5 $(CORR_DIR)/flow.log; exit 1; }
	@$(call CORR_SIGNOFF,slow,$(CORR_SLOW_CORNER),$(SLOW_LIBS))
	@$(call CORR_SIGNOFF,fast,$(CORR_FAST_CORNER),$(FAST_LIBS))
	python3 scripts/correlation/correlation.py --aim-ps $(CORR_AIM_PS) --aim-fails $(CORR_AIM_FAILS) \
	    --flow-only-pin SCE $(LEVEL) \
	    $(CORR_DIR)/correlation.rst $(CORR_DIR)/flow.tsv $(CORR_DIR)/signoff.slow.tsv $(CORR_DIR)/signoff.fast.tsv
