# release 1.1: the group event registers, as a functional ECO on the routed
# top of release 1.0; the RTL and bench changes are patches applied to a copy
ECO_SRC := $(BUILD_ROOT)/eco
ECO_DIR := $(BUILD_ROOT)/quinoa_vcat_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_quinoa_vcat))

.PHONY: eco-sources eco-synth

# the patched copy is made aside and replaces only the files whose content
# changed, so that a run reading the copy is never left without it
eco-sources:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new $(ECO_SRC)
	@cp -r rtl tb designs tests $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC).new < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).new
	@echo "eco: sources in $(ECO_SRC) with $(notdir $(ECO_PATCHES))"

eco-synth: eco-sources
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(ECO_DIR) RTL="$(ECO_RTL)" synth

# the patch changes only the register file, whose registers are proved one
# by one against release 1.0; the rest is compared on random values
ECO_SCOPES := u_registers
ECO_START_DIR := $(BUILD_ROOT)/quinoa_vcat
ECO_LIBS := $(CELL_SLOW) $(call sram_view,lib,_slow_1p08V_125C.lib)
ECO_LEFS := $(CELL_LEF) $(KIT)/sg13g2_sram/lef/*.lef $(BUILD_ROOT)/vcat_member/views/vcat_member.lef

.PHONY: eco-cones eco-route eco-stage eco-finish eco-gds eco-gate eco-equivalence eco-early eco-exceptions eco-doc-image \
    eco-bench eco-signoff eco-checks eco-own-checks

eco-cones: eco-synth
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat finish
	@mkdir -p $(ECO_DIR)/reports
	@$(RUN) $(ECO_DIR)/eco_edits.tcl $(ECO_DIR)/logs/6_eco_cones.log \
	    "$(ECO_START_DIR)/1_synth.v $(ECO_START_DIR)/6_final.v $(ECO_DIR)/1_synth.v flow/eco/cones.py" \
	    python3 flow/eco/cones.py --old $(ECO_START_DIR)/1_synth.v --final $(ECO_START_DIR)/6_final.v \
	        --new $(ECO_DIR)/1_synth.v \
	        --lef $(ECO_LEFS) --liberty $(ECO_LIBS) --scope $(ECO_SCOPES) \
	        --out $(ECO_DIR)/eco_edits.tcl --report $(ECO_DIR)/reports/6_eco_cones.rpt
	@head -n 5 $(ECO_DIR)/reports/6_eco_cones.rpt

# the edit of release 1.0's routed top, which make builds first
eco-route: eco-cones
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat finish
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(ECO_DIR) eco-stage

eco-stage:
	@mkdir -p $(ECO_DIR)/reports
	@env ECO_START=$(ECO_START_DIR)/6_final.odb ECO_START_REPORTS=$(ECO_START_DIR)/reports \
	    ECO_EDITS=$(ECO_DIR)/eco_edits.tcl ECO_SETTINGS=flow/eco/settings.tcl \
	    $(RUN) $(ECO_DIR)/6_eco.odb $(ECO_DIR)/logs/6_eco.log \
	    "$(ECO_START_DIR)/6_final.odb $(ECO_START_DIR)/reports/scan_chains.rpt \
	     $(ECO_DIR)/eco_edits.tcl flow/eco/settings.tcl flow/eco/route.tcl flow/stages/function_eco.tcl $(ECO_REPAIR_HOOK) \
	     $(SETTINGS) $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/function_eco.tcl
	@grep -v '^removed' $(ECO_DIR)/reports/6_eco.changes.rpt
	@cat $(ECO_DIR)/reports/6_eco.gates.rpt
	@env ECO_SETTINGS=flow/eco/settings.tcl \
	    $(RUN) $(ECO_DIR)/6_final.odb $(ECO_DIR)/logs/6_final.log \
	    "$(ECO_DIR)/6_eco.odb $(ECO_DIR)/6_eco.spef $(ECO_DIR)/6_eco.free.tcl flow/eco/settings.tcl \
	     flow/eco/route.tcl flow/eco/settle.tcl flow/stages/function_eco_repair.tcl flow/scale_spef.py $(ECO_REPAIR_HOOK) $(SETTINGS) $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/function_eco_repair.tcl
	@cat $(ECO_DIR)/reports/6_final.changes.rpt $(ECO_DIR)/reports/6_final.gates.rpt

eco-finish: eco-route
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(ECO_DIR) eco-gds images

eco-gds:
	@$(GDS_MERGE)

# the routed ECO fails on what signoff/pending does not list
eco-gate: eco-route
	flow/gate.sh quinoa_vcat_eco $(ECO_DIR)/reports/6_final.gates.rpt

eco-equivalence: eco-route
	@$(MAKE) --no-print-directory LEVEL=quinoa_vcat BUILD_DIR=$(ECO_DIR) RTL="$(ECO_RTL)" \
	    EQ_NETLIST=$(ECO_DIR)/6_final.v equivalence

eco-early: eco-route
	$(SIGNOFF) run signoff/quinoa_vcat_eco.toml -j $(NUM_THREADS) --early $(ECO_DIR)/6_final.def \
	    --out $(BUILD_ROOT)/signoff_early_quinoa_vcat_eco

# the patched bench on the patched RTL, and the sign-off checks of the sources
eco-bench: eco-sources
	$(SIGNOFF) run signoff/quinoa_vcat_eco.toml -j $(NUM_THREADS) --only $(SIGNOFF_CI_CHECKS) \
	    --out $(BUILD_ROOT)/signoff_ci_quinoa_vcat_eco

eco-signoff: eco-finish
	$(SIGNOFF) run signoff/quinoa_vcat_eco.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS)

# flat timing, the four-state check and the scan shift with the ECO's top
ECO_FLAT_DIR := $(BUILD_ROOT)/flat_timing_eco
eco-checks:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_DIR=$(BUILD_ROOT)/signoff/quinoa_vcat_eco FLAT_REPORT_DIR=$(ECO_FLAT_DIR)
	$(MAKE) --no-print-directory eco-own-checks

eco-own-checks: eco-synth
	XCHECK_DESIGN=designs/quinoa_vcat_eco.json XCHECK_TOP_DIR=$(ECO_DIR) XCHECK_WORK=$(BUILD_ROOT)/checks/xcheck_eco \
	    LEVELS=quinoa_vcat SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	    BUILD_ROOT=$(BUILD_ROOT) PDK_ROOT=$(PDK_ROOT) scripts/xcheck/run.sh
	SCAN_TOP_DIR=$(ECO_DIR) SCAN_WORK=$(BUILD_ROOT)/checks/scan_shift_eco \
	    SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	    BUILD_ROOT=$(BUILD_ROOT) PARTITION_DIR=$(PARTITION_DIR) PDK_ROOT=$(PDK_ROOT) \
	    python3 scripts/scan_shift/run.py quinoa_vcat

# the frozen comparison's exceptions: the gates that the ECO removed as dead
# logic, from the stage's own list
eco-exceptions: eco-route
	@python3 -c 'import json, sys; names = [line.split(None, 1)[1].strip() for line in open(sys.argv[1]) if line.startswith("removed ")]; print("# generated by make eco-exceptions from the list of gates that the ECO stage removed\n[frozen]\nexcept = [\n" + "".join(f"    {json.dumps(name)},\n" for name in names) + "]")' \
	    $(ECO_DIR)/reports/6_eco.changes.rpt > signoff/quinoa_vcat_eco.removed.toml
	@grep -c '^    "' signoff/quinoa_vcat_eco.removed.toml

# the small picture of the ECO's routed top for the documents
eco-doc-image: eco-finish
	@mkdir -p doc/images
	$(CONVERT) $(ECO_DIR)/images/6_final.png -resize 600x -colors 64 PNG8:doc/images/quinoa_vcat_eco.png
