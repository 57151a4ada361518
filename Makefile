include tools/tools.mk

LEVEL ?= vcat_member
NUM_THREADS ?= 4

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
RUN := flow/run_stage.sh

BUILD_ROOT ?= build
BUILD_DIR := $(BUILD_ROOT)/$(LEVEL)
FLOW_DIR := flow/$(LEVEL)
SDC := constraints/$(LEVEL).func.sdc
NETLIST := $(BUILD_DIR)/1_synth.v

# cell views as sign-off reads them, from the flow platform; memories from the
# kit, whose Liberty gives the output load limit in the library's unit
view = $(firstword $(wildcard $(PLATFORM_DIR)/$(1)/$(2)) $(KIT)/$(3)/$(1)/$(2))
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(call view,lef,sg13g2_stdcell.lef,sg13g2_stdcell)
CELL_GDS := $(call view,gds,sg13g2_stdcell.gds,sg13g2_stdcell)
CELL_SLOW := $(call view,lib,sg13g2_stdcell_slow_1p08V_125C.lib,sg13g2_stdcell)
CELL_TYP := $(call view,lib,sg13g2_stdcell_typ_1p20V_25C.lib,sg13g2_stdcell)
CELL_FAST := $(call view,lib,sg13g2_stdcell_fast_1p32V_m40C.lib,sg13g2_stdcell)
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
LAYER_TECH := $(PLATFORM_DIR)/sg13g2.lyt
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map

# memories and hardened partitions of each level
SRAMS_vcat_member := RM_IHPSG13_1P_256x64_c2_bm_bist
SRAMS_quinoa_vcat := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
    RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
PARTITIONS_quinoa_vcat := vcat_member
SRAMS := $(SRAMS_$(LEVEL))
PARTITIONS := $(PARTITIONS_$(LEVEL))

sram_view = $(foreach macro,$(SRAMS),$(KIT)/sg13g2_sram/$(1)/$(macro)$(2))
PARTITION_DIR ?= $(BUILD_ROOT)
partition_view = $(foreach block,$(PARTITIONS),$(PARTITION_DIR)/$(block)/$(1))

MACRO_LEFS := $(call sram_view,lef,.lef) $(call partition_view,views/$(PARTITIONS).lef)
MACRO_GDS := $(call sram_view,gds,.gds) $(call partition_view,6_final.gds)
SLOW_LIBS := $(CELL_SLOW) $(call sram_view,lib,_slow_1p08V_125C.lib) $(call partition_view,views/$(PARTITIONS)_slow.lib)
TYP_LIBS := $(CELL_TYP) $(call sram_view,lib,_typ_1p20V_25C.lib) $(call partition_view,views/$(PARTITIONS)_typ.lib)
PARTITION_CLOCK := $(call partition_view,views/$(PARTITIONS)_slow.clock.tcl)
FAST_LIBS := $(CELL_FAST) $(call sram_view,lib,_fast_1p32V_m55C.lib) $(call partition_view,views/$(PARTITIONS)_fast.lib)

# the top's routed layout is closed by rounds of the layout tool's own repair
# on its extraction, then by sizing on sign-off's extraction
CLOSING_quinoa_vcat := rounds settle
CLOSING := $(CLOSING_$(LEVEL))
LAST_ROUTED := $(if $(CLOSING),5_settle,5_repair)

# RTL of each level; the top reads the partition as a black box
WRAPPERS := rtl/vcat_clock_gate.sv rtl/vcat_sync.sv rtl/vcat_reset_sync.sv
RTL_vcat_member := rtl/vcat_pkg.sv $(wildcard rtl/vcat_member_pkg.sv) \
    $(filter-out rtl/vcat_member_pkg.sv,$(sort $(wildcard rtl/vcat_member*.sv))) rtl/vcat_sram_256x64.sv $(WRAPPERS)
RTL_quinoa_vcat := rtl/vcat_pkg.sv $(filter-out rtl/vcat_pkg.sv,$(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL ?= $(RTL_$(LEVEL))
SYNTH_LIBS := $(CELL_SLOW) $(call sram_view,lib,_slow_1p08V_125C.lib)

export LEVEL NUM_THREADS BUILD_DIR FLOW_DIR SDC NETLIST TECH_LEF CELL_LEF MACRO_LEFS \
    SLOW_LIBS TYP_LIBS FAST_LIBS RC_TCL RCX_RULES SYNTH_LIBS SYNTH_DONT_USE

STAGE_SCRIPTS := $(REPAIR_HOOK) flow/stages/session.tcl flow/stages/parasitics.tcl flow/stages/scan.tcl flow/stages/spares.tcl
# every stage times the design, so the timing views are among its inputs
SETTINGS := $(FLOW_DIR)/settings.tcl $(SDC) $(SLOW_LIBS) $(FAST_LIBS)

.PHONY: all synth floorplan place cts route repair rounds settle finish views images eco gate equivalence early test model \
    signoff handoff check_floorplan ci xcheck scan-shift doc-images clean versions record port-loads

all: $(if $(CLOSING),settle,repair)

synth:
	@mkdir -p $(BUILD_DIR)/synth
	@SYNTH_TOP=$(LEVEL) SYNTH_RTL="$(RTL)" SYNTH_BLACKBOXES="$(PARTITIONS)" SYNTH_SDC=$(SDC) \
	SYNTH_OUT=$(BUILD_DIR)/synth SYNTH_NETLIST=$(NETLIST) \
	$(RUN) $(NETLIST) $(BUILD_DIR)/logs/1_synth.log \
	    "$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS) $(TECH_LEF)" \
	    $(SYNTH)
	@grep -h '^cells\|^registers\|^area' $(BUILD_DIR)/synth/results.rpt

floorplan: synth
	@$(RUN) $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/logs/2_floorplan.log \
	    "$(NETLIST) $(SETTINGS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(wildcard $(FLOW_DIR)/spares.tcl) \
	     flow/stages/floorplan.tcl $(STAGE_SCRIPTS) $(MACRO_LEFS)" \
	    $(LAYOUT) flow/stages/floorplan.tcl

place: floorplan
	@$(RUN) $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/logs/3_place.log \
	    "$(BUILD_DIR)/2_floorplan.odb $(SETTINGS) flow/stages/place.tcl $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/place.tcl

cts: place
	@$(RUN) $(BUILD_DIR)/4_cts.odb $(BUILD_DIR)/logs/4_cts.log \
	    "$(BUILD_DIR)/3_place.odb $(SETTINGS) $(PARTITION_CLOCK) $(FLOW_DIR)/clock.tcl flow/stages/clock.tcl \
	     flow/stages/cts.tcl $(CTS_HOOK) $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/cts.tcl

route: cts
	@$(RUN) $(BUILD_DIR)/5_route.odb $(BUILD_DIR)/logs/5_route.log \
	    "$(BUILD_DIR)/4_cts.odb $(SETTINGS) flow/stages/route.tcl $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/route.tcl
	@$(call EXTRACT,5_route)

repair: route
	@$(RUN) $(BUILD_DIR)/5_repair.odb $(BUILD_DIR)/logs/5_repair.log \
	    "$(BUILD_DIR)/5_route.odb $(BUILD_DIR)/5_route.spef $(SETTINGS) $(PARTITION_CLOCK) flow/stages/repair.tcl flow/stages/clock.tcl flow/stages/budgets.tcl \
	     flow/scale_spef.py $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/repair.tcl
	@$(call EXTRACT,5_repair)
	@$(call REPORT,5_repair)

rounds: repair
	@$(RUN) $(BUILD_DIR)/5_rounds.odb $(BUILD_DIR)/logs/5_rounds.log \
	    "$(BUILD_DIR)/5_repair.odb $(BUILD_DIR)/5_repair.spef $(SETTINGS) $(PARTITION_CLOCK) flow/stages/rounds.tcl \
	     flow/stages/clock.tcl flow/stages/budgets.tcl flow/scale_spef.py $(ROUNDS_HOOK) $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/rounds.tcl
	@$(call EXTRACT,5_rounds)
	@$(call REPORT,5_rounds)

settle: rounds
	@$(RUN) $(BUILD_DIR)/5_settle.odb $(BUILD_DIR)/logs/5_settle.log \
	    "$(BUILD_DIR)/5_rounds.odb $(BUILD_DIR)/5_rounds.spef $(SETTINGS) $(PARTITION_CLOCK) flow/stages/settle.tcl \
	     flow/stages/clock.tcl flow/stages/budgets.tcl flow/stages/reroute.tcl flow/scale_spef.py $(STAGE_SCRIPTS)" \
	    $(LAYOUT) flow/stages/settle.tcl
	@$(call EXTRACT,5_settle)
	@$(call REPORT,5_settle)

finish: $(if $(CLOSING),settle,repair)
	@$(RUN) $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/logs/6_final.log \
	    "$(BUILD_DIR)/$(LAST_ROUTED).odb $(SETTINGS) flow/stages/finish.tcl $(STAGE_SCRIPTS)" \
	    env FINISH_FROM=$(LAST_ROUTED) $(LAYOUT) flow/stages/finish.tcl
	@$(call EXTRACT,6_final)
	@$(call REPORT,6_final)
	@$(GDS_MERGE)

# a routed stage's parasitics from the open extractor, as sign-off extracts
# them (the layout tool's own extractor reads the clock nets' load 8 to 9%
# low, see tools/README.rst), and its reports and gates timed from them
EXTRACT = $(RUN) $(BUILD_DIR)/$(1).spef $(BUILD_DIR)/logs/$(1)_extract.log \
	    "$(BUILD_DIR)/$(1).def flow/stages/extract.tcl flow/stages/parasitics.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(RCX_RULES)" \
	    env RCX_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" RCX_DEF=$(BUILD_DIR)/$(1).def RCX_RULES=$(RCX_RULES) \
	        RCX_SPEF=$(BUILD_DIR)/$(1).spef \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_THREADS) flow/stages/extract.tcl
REPORT = $(RUN) $(BUILD_DIR)/reports/$(1).gates.rpt $(BUILD_DIR)/logs/$(1)_report.log \
	    "$(BUILD_DIR)/$(1).odb $(BUILD_DIR)/$(1).spef $(SETTINGS) $(PARTITION_CLOCK) flow/stages/report.tcl flow/stages/clock.tcl \
	     flow/scale_spef.py $(STAGE_SCRIPTS)" \
	    env STAGE=$(1) $(LAYOUT) flow/stages/report.tcl

# the final layout's GDS with the cells, memories and partitions merged in
GDS_MERGE = $(RUN) $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/logs/6_final_gds.log \
	    "$(BUILD_DIR)/6_final.def flow/def2gds.py $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS)" \
	    $(KLAYOUT) -zz -r flow/def2gds.py -rd def_file=$(BUILD_DIR)/6_final.def -rd out=$(BUILD_DIR)/6_final.gds \
	        -rd tech=$(LAYER_TECH) -rd map=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" \
	        -rd gds="$(CELL_GDS) $(MACRO_GDS)"

# timing views of a partition: one session for each corner, from an SDC
# without driving cells, which the model would count into every arc
VIEW_DIR := $(BUILD_DIR)/views
views: finish
	@mkdir -p $(VIEW_DIR)
	@grep -v '^ *set_driving_cell' $(SDC) > $(VIEW_DIR)/$(LEVEL).views.sdc
	@$(RUN) $(VIEW_DIR)/$(LEVEL).lef $(BUILD_DIR)/logs/7_views_lef.log \
	    "$(BUILD_DIR)/6_final.odb flow/stages/views.tcl" \
	    env VIEW=lef $(LAYOUT) flow/stages/views.tcl
	@for corner in slow typ fast; do \
	    $(RUN) $(VIEW_DIR)/$(LEVEL)_$$corner.lib $(BUILD_DIR)/logs/7_views_$$corner.log \
	        "$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef $(VIEW_DIR)/$(LEVEL).views.sdc flow/stages/views.tcl \
	         flow/stages/parasitics.tcl flow/scale_spef.py" \
	        env VIEW=$$corner $(LAYOUT) flow/stages/views.tcl || exit 1; \
	done

# an edit of the frozen layout, as a script on its final database
ECO_SCRIPT ?=
eco: finish
	@test -n "$(ECO_SCRIPT)" || { echo "name the edit with ECO_SCRIPT=file"; exit 1; }
	@$(RUN) $(BUILD_DIR)/7_eco.odb $(BUILD_DIR)/logs/7_eco.log \
	    "$(BUILD_DIR)/6_final.odb $(ECO_SCRIPT) $(SETTINGS) flow/stages/eco.tcl $(STAGE_SCRIPTS)" \
	    env ECO_SCRIPT=$(ECO_SCRIPT) $(LAYOUT) flow/stages/eco.tcl

# a routed level fails on slack, open endpoints, unrouted nets, router
# violations, antennas or a broken grid unless signoff/pending lists it
gate: $(if $(CLOSING),settle,repair)
	flow/gate.sh $(LEVEL) $(BUILD_DIR)/reports/$(LAST_ROUTED).gates.rpt

check_floorplan: place
	$(LAYOUT) flow/check_floorplan.tcl

images:
	@mkdir -p $(BUILD_DIR)/images
	@for stage in 2_floorplan 3_place 4_cts 5_route 5_repair 5_rounds 5_settle 6_final; do \
	    if [ -f $(BUILD_DIR)/$$stage.def ]; then \
	        STAGE=$$stage QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -no_init \
	            -threads $(NUM_THREADS) flow/image.tcl > $(BUILD_DIR)/logs/image_$$stage.log 2>&1 \
	            || { echo "image of $$stage failed"; exit 1; }; \
	    fi; \
	done
	@ls $(BUILD_DIR)/images

# small pictures of the final layout for the documents
CONVERT ?= convert
doc-images: images
	@mkdir -p doc/images
	$(CONVERT) $(BUILD_DIR)/images/$(lastword $(foreach stage,3_place 4_cts 5_route 5_repair 5_rounds 5_settle 6_final,$(if $(wildcard $(BUILD_DIR)/$(stage).def),$(stage)))).png \
	    -resize 600x -colors 64 PNG8:doc/images/$(LEVEL).png

# the last netlist that the layout wrote
CLOCKS_vcat_member := clk
CLOCKS_quinoa_vcat := clk pclk
RESETS_vcat_member := rst_n
RESETS_quinoa_vcat := rst_n presetn
EQ_NETLIST ?= $(firstword $(foreach stage,6_final 5_settle 5_rounds 5_repair 5_route 4_cts 3_place,$(wildcard $(BUILD_DIR)/$(stage).v)))
equivalence:
	@test -n "$(EQ_NETLIST)" || { echo "no netlist from the layout of $(LEVEL)"; exit 1; }
	$(EQUIV) $(LEVEL) $(BUILD_DIR) "$(RTL)" "$(PARTITIONS)" "$(CLOCKS_$(LEVEL))" "$(RESETS_$(LEVEL))" $(EQ_NETLIST)

early: place
	$(SIGNOFF) run signoff/$(LEVEL).toml -j $(NUM_THREADS) --early $(BUILD_DIR)/3_place.def \
	    --out $(BUILD_ROOT)/signoff_early_$(LEVEL)

test:
	tb/run.sh

model:
	$(MAKE) -C model

# SIGNOFF_FLAGS=--release for a release; every step runs, and the target
# fails at the end if any of them failed
SIGNOFF_FLAGS ?=
OWN_CHECKS := flat-timing xcheck scan-shift clock-tree correlate-levels channels
# release 2.0's floors for flat timing
RELEASE_SETUP_MIN := 0.150
RELEASE_HOLD_MIN := 0.050
.PHONY: own-checks correlate-levels
signoff:
	@status=0; \
	$(MAKE) LEVEL=vcat_member views images check_floorplan gate equivalence || status=1; \
	$(SIGNOFF) run signoff/vcat_member.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) LEVEL=quinoa_vcat finish images check_floorplan gate equivalence || status=1; \
	$(SIGNOFF) run signoff/quinoa_vcat.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks FLAT_SETUP_MIN=$(RELEASE_SETUP_MIN) FLAT_HOLD_MIN=$(RELEASE_HOLD_MIN) || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

correlate-levels:
	@status=0; \
	$(MAKE) LEVEL=vcat_member correlate || status=1; \
	$(MAKE) LEVEL=quinoa_vcat correlate || status=1; \
	exit $$status

# what every landing runs: the sources against their limits, then each level
# at full size through detailed routing with its gate, floorplan, constraint
# and equivalence checks, and the own checks
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
comma := ,
# the syntheses come first; then the layouts with their checks, at
# NUM_THREADS, and the simulations, at CI_SIM_THREADS, run side by side, each
# with its output kept together. The simulations' parts run side by side
# too, since each is led by compiles of the bench that one core does (about
# 15 min each): for each level the sign-off subset without the mutants and
# the mutants alone, and the four-state check with the largest group's run.
# Each sign-off run keeps all the simulation cores, since sign-off starts its
# compiles side by side only with enough jobs (at three jobs a level, one
# after the other: 70.6 min on commit 81c6d64), and the top's mutants run
# apart, since within one run their compile waited for the bench's (45.0 min
# on commit 64eedee).
CI_SIM_THREADS ?= $(NUM_THREADS)
CI_SIM_PARTS := $(foreach level,vcat_member quinoa_vcat,ci-sim-$(level)-bench ci-sim-$(level)-mutants) ci-sim-other
.PHONY: ci-layout ci-sim ci-sim-other $(CI_SIM_PARTS)
ci:
	$(MAKE) LEVEL=vcat_member synth
	$(MAKE) LEVEL=quinoa_vcat synth
	$(MAKE) -j 2 --output-sync=recurse ci-layout ci-sim

ci-layout:
	$(MAKE) -j 1 LEVEL=vcat_member views gate check_floorplan early equivalence
	$(MAKE) -j 1 LEVEL=quinoa_vcat gate check_floorplan early equivalence
	$(MAKE) -j 1 scan-shift

ci-sim:
	$(MAKE) -j $(words $(CI_SIM_PARTS)) --output-sync=recurse $(CI_SIM_PARTS)

# the subset split in two runs: the mutants, and all the other checks
$(filter %-bench,$(CI_SIM_PARTS)): ci-sim-%-bench:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_SIM_THREADS) --only $(subst $(comma)mutants,,$(SIGNOFF_CI_CHECKS)) \
	    --out $(BUILD_ROOT)/signoff_ci_$*

$(filter %-mutants,$(CI_SIM_PARTS)): ci-sim-%-mutants:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_SIM_THREADS) --only mutants --out $(BUILD_ROOT)/signoff_ci_$*_mutants

ci-sim-other:
	$(MAKE) -j 1 xcheck
	tb/run.sh verilator 64 largest_group

xcheck:
	$(MAKE) LEVEL=vcat_member synth
	$(MAKE) LEVEL=quinoa_vcat synth
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	    BUILD_ROOT=$(BUILD_ROOT) PDK_ROOT=$(PDK_ROOT) scripts/xcheck/run.sh

scan-shift:
	SIM="$(SIM)" SIM_FLAGS="$(SIM_FLAGS)" SIM_NETLIST_FLAGS="$(SIM_NETLIST_FLAGS)" \
	    BUILD_ROOT=$(BUILD_ROOT) PARTITION_DIR=$(PARTITION_DIR) PDK_ROOT=$(PDK_ROOT) \
	    python3 scripts/scan_shift/run.py

# the partition's write bus loads in its constraints, from the routed top's
# extraction; the partition is then built again with them
port-loads:
	python3 scripts/port_loads/port_loads.py $(BUILD_ROOT)/quinoa_vcat/6_final.spef vcat_member 'wr_.*' \
	    constraints/vcat_member.func.sdc constraints/vcat_member.shift.sdc

# runs/signoff.csv from the sign-off reports of both levels
RECORD_CONFIGS := vcat_member quinoa_vcat
record:
	python3 scripts/record/record.py $(foreach name,$(RECORD_CONFIGS),$(BUILD_ROOT)/signoff/$(name)/report.json) > runs/signoff.csv.new
	mv runs/signoff.csv.new runs/signoff.csv

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR) $(BUILD_ROOT)/signoff_early_$(LEVEL)

include scripts/flat_timing/flat_timing.mk
include scripts/clock_tree/clock_tree.mk
include scripts/clock_power/clock_power.mk
include scripts/correlation/correlation.mk
include scripts/channels/channels.mk
include scripts/handoff/handoff.mk
