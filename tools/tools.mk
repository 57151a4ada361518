SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis reads its inputs from the environment that the Makefile exports
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# one layout session runs one stage script and exits
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -no_init -threads $(NUM_THREADS)

SIM = $(SIM_TOOL) sim

# equivalence of a level's last netlist with its RTL
EQUIV = tools/equiv.sh

SYNTH_DONT_USE := sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold \
    sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_IOPad*

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; \
    $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# the project's own four-state checks
SIM_FLAGS = --threads 1 --build-threads 2 --timescale 1ns/1ps
SIM_NETLIST_FLAGS = -nospecify

# a start from random state for the bench's random-start run, SEED filled in per run
SIM_RANDOM_START = --two-state=random:SEED --two-state-module quinoa_vcat

# sourced by the flow's stages ahead of their repairs
REPAIR_HOOK = tools/repair.tcl
export REPAIR_HOOK

# sourced by the clock tree stage for the tree builder's own options
CTS_HOOK = tools/cts.tcl
export CTS_HOOK

# sourced by the rounds stage for the layout tool's own routed repair
ROUNDS_HOOK = tools/rounds.tcl
export ROUNDS_HOOK

# the global router's overflow in the route log: the first group of an
# overflow line counts gcell edges with more wires than free tracks
ROUTE_OVERFLOW_LINE = ([0-9]+) (gcell edges )?have more wires than free tracks
ROUTE_CLEAN_LINE = exceed the adjusted capacity by [0-9]+ tracks; all have free tracks
