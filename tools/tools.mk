# Tool commands

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# At most eight threads a run, and two runs side by side
TOOL_THREADS ?= 8

# Synthesis of one level from the SYNTH_* variables; $(1) is the log
run_synthesis = $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(1)

# One layout stage; $(1) is the script, $(2) the log
run_layout = $(LAYOUT) -no_splash -threads $(TOOL_THREADS) -exit $(1) 2>&1 | tee $(2)

# Tracks over capacity at the end of a global route; $(1) is the stage's log
global_route_overflow = grep -o 'GRT-9038\] Overflow: [0-9]* tracks' $(1) | tail -n 1 | grep -o '[0-9][0-9]*' | tail -n 1

# Settings that only the layout tool reads, sourced by the stages after their own
LAYOUT_HOOK := tools/layout_hook.tcl

# The router's options of the metal-only ECO stage
METAL_ECO_HOOK := tools/metal_eco_hook.tcl

# Four-state simulation of the testbench, from a random start of the design
FOUR_STATE_SIM := $(SIMULATOR) sim --top kasama_tb --seed 1 --timescale 1ns/1ps --two-state=random:1 --two-state-module kasama_gmt
export FOUR_STATE_SIM

# Four-state simulations of the routed partition with the kit's cell models, paths and timing checks off
NETLIST_SIM = $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4
SCAN_SHIFT_SIM := $(NETLIST_SIM) --top scan_shift_tb
export SCAN_SHIFT_SIM
RESET_X_SIM := $(NETLIST_SIM) --top partition_reset_tb

# The same of the top's netlist
TOP_SCAN_SHIFT_SIM := $(NETLIST_SIM) --top top_scan_shift_tb
TOP_RESET_X_SIM := $(NETLIST_SIM) --top top_reset_tb

# Equivalence targets
include tools/equivalence.mk
