# flat timing of the top with its four partitions, from the layout, netlist
# and parasitics that a sign-off run of each level wrote
FLAT_TOP_DIR ?= $(BUILD_ROOT)/signoff/quinoa_vcat
FLAT_MEMBER_DIR ?= $(BUILD_ROOT)/signoff/vcat_member
FLAT_BUDGETS = signoff/vcat_member.toml
FLAT_REPORT_DIR = $(BUILD_ROOT)/flat_timing
FLAT_MODES = func shift
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C

# memories of both levels; the partition is linked from its netlist, so its
# own timing views are never read here
FLAT_SRAMS = $(sort $(SRAMS_vcat_member) $(SRAMS_quinoa_vcat))
FLAT_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach macro,$(FLAT_SRAMS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
FLAT_LIBS_slow_1p08V_125C = $(CELL_SLOW) $(foreach macro,$(FLAT_SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
# the kit's memories have no -40 C view, so their -55 C one stands in
FLAT_LIBS_fast_1p32V_m40C = $(CELL_FAST) $(foreach macro,$(FLAT_SRAMS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# release floors on the whole design's worst slack, zero where unset
FLAT_SETUP_MIN ?=
FLAT_HOLD_MIN ?=

# every session runs, and the target fails if any of them failed
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_REPORT_DIR)
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_MEMBER_DIR=$(FLAT_MEMBER_DIR) FLAT_REPORT_DIR=$(FLAT_REPORT_DIR) \
	    FLAT_SETUP_MIN=$(FLAT_SETUP_MIN) FLAT_HOLD_MIN=$(FLAT_HOLD_MIN) FLAT_MODE=$(mode) FLAT_CORNER=$(corner) FLAT_SDC=constraints/quinoa_vcat.$(mode).sdc \
	    FLAT_BUDGETS=$(FLAT_BUDGETS) FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(corner))" \
	    $(LAYOUT) scripts/flat_timing/flat_timing.tcl > $(FLAT_REPORT_DIR)/$(mode)_$(corner).log 2>&1 || failed=1; \
	    tail -n 1 $(FLAT_REPORT_DIR)/$(mode)_$(corner).log;)) \
	exit $$failed
