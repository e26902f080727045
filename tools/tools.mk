# Tool commands for synthesis, layout and equivalence

THREADS := 8

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Synthesis: gatesyn SCRIPT OUT_DIR SDC TOP SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# Layout: laypnr takes OpenROAD's Tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)

# Gate-level simulation of the workload for the clock-gate activity check, with Verilator's options
export SIMULATOR_COMMAND := poppy verilate

# Equivalence of the placed netlist with the RTL
EQUIVALENCE = tools/equiv.sh

# Options and steps of the layout tool's own, passed to the flow scripts.
# The tree builder spends skew on timing unless a limit bounds it.
export CTS_TOOL_ARGS := -max_skew 20
export ROUTE_HOOK := $(CURDIR)/tools/hooks/routed_repair.tcl
