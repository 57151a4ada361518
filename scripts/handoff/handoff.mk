# what chip integration receives: views of both levels built from the routed
# databases, the sign-off runs' netlists and parasitics, the constraints and
# the flat timing reports, with a manifest in each folder
HANDOFF_DIR ?= $(BUILD_ROOT)/handoff
HANDOFF_SIGNOFF_DIR ?= $(BUILD_ROOT)/signoff
HANDOFF_FLAT_DIR ?= $(FLAT_REPORT_DIR)
# the folder of the top's layout and sign-off run: quinoa_vcat_eco for release
# 1.1, quinoa_vcat_timing_eco for release 1.2
HANDOFF_TOP_RUN ?= quinoa_vcat
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_LEVEL_DIR = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_MODES = func shift
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typ = $(TYP_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)

# one session with its log, whose tail is shown when the session fails
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
    { tail -n 20 $(HANDOFF_LOGS)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_LOGS)/$(1).log"; exit 1; }

.PHONY: handoff handoff-constraints handoff-top integration-tables

handoff:
	@rm -rf $(HANDOFF_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=vcat_member handoff-constraints
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LEVEL=quinoa_vcat \
	    BUILD_DIR=$(BUILD_ROOT)/$(HANDOFF_TOP_RUN) handoff-constraints handoff-top
	@python3 scripts/handoff/gather.py --build-root $(BUILD_ROOT) --signoff $(HANDOFF_SIGNOFF_DIR) \
	    --flat-timing $(HANDOFF_FLAT_DIR) --out $(HANDOFF_DIR) --top-run $(HANDOFF_TOP_RUN)

# the constraints of each mode as the timer holds them on the routed level,
# so that they no longer need the sign-off command's sdc.tcl, which the sources read
handoff-constraints:
	@mkdir -p $(HANDOFF_LEVEL_DIR)/constraints $(HANDOFF_LOGS)
	@$(foreach mode,$(HANDOFF_MODES), \
	    $(call handoff_run,$(LEVEL)_$(mode)_sdc, \
	        env HANDOFF_VIEW=sdc HANDOFF_DB=$(BUILD_DIR)/6_final.odb HANDOFF_SDC=constraints/$(LEVEL).$(mode).sdc \
	            HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_CORNER=slow \
	            HANDOFF_OUT=$(HANDOFF_LEVEL_DIR)/constraints/$(LEVEL).$(mode).resolved.sdc \
	            $(LAYOUT) scripts/handoff/timing.tcl);)
	@echo "handoff: constraints of $(LEVEL)"

# the top's abstract of the L, its timing models from an SDC without driving
# cells, one corner a session, and its GDS with the partitions as references
handoff-top:
	@mkdir -p $(HANDOFF_LEVEL_DIR)/constraints $(HANDOFF_LOGS)
	@$(call handoff_run,$(LEVEL)_lef, \
	    env HANDOFF_DB=$(BUILD_DIR)/6_final.odb HANDOFF_LEF=$(HANDOFF_LEVEL_DIR)/$(LEVEL).lef \
	        $(LAYOUT) scripts/handoff/top_abstract.tcl)
	@grep -v '^ *set_driving_cell' $(SDC) > $(HANDOFF_LEVEL_DIR)/constraints/$(LEVEL).model.sdc
	@$(foreach corner,slow fast, \
	    $(call handoff_run,$(LEVEL)_$(corner), \
	        env HANDOFF_VIEW=model HANDOFF_DB=$(BUILD_DIR)/6_final.odb \
	            HANDOFF_SDC=$(HANDOFF_LEVEL_DIR)/constraints/$(LEVEL).model.sdc \
	            HANDOFF_LIBS="$(HANDOFF_LIBS_$(corner))" HANDOFF_CORNER=$(corner) \
	            HANDOFF_OUT=$(HANDOFF_LEVEL_DIR)/$(LEVEL)_$(corner).lib \
	            $(LAYOUT) scripts/handoff/timing.tcl);)
	@$(call handoff_run,$(LEVEL)_gds, \
	    $(KLAYOUT) -zz -r scripts/handoff/top_gds.py \
	        -rd def_file=$(BUILD_DIR)/6_final.def -rd out=$(HANDOFF_LEVEL_DIR)/$(LEVEL).gds \
	        -rd tech=$(LAYER_TECH) -rd map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	        -rd gds="$(CELL_GDS) $(call sram_view,gds,.gds)" -rd partitions="$(PARTITIONS)" \
	        -rd partition_gds="$(call partition_view,6_final.gds)" -rd flat=$(BUILD_DIR)/6_final.gds)
	@tail -n 1 $(HANDOFF_LOGS)/$(LEVEL)_lef.log $(HANDOFF_LOGS)/$(LEVEL)_gds.log

# the generated tables of the integration notes, from the routed layout and
# the hand-off's timing models
integration-tables:
	python3 scripts/handoff/integration_tables.py --build-root $(BUILD_ROOT) --handoff $(HANDOFF_DIR) \
	    --document doc/integration.rst --top-run $(HANDOFF_TOP_RUN)
