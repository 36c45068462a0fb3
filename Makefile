# Kasama-GMT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Netlists and work folder of the top's netlist checks, the final netlists unless given
# They stand ahead of the includes, because the equivalence include names TOP_NETLIST as a prerequisite.
TOP_NETLIST ?= build/flow/kasama_gmt/layout/final.v
PART_NETLIST ?= build/flow/iso_partition/layout/final.v
TOP_CHECKS ?= build/flow/kasama_gmt

include tools/tools.mk
include flow/flow.mk
include flow/targets.mk
include model/cases.mk

.PHONY: help
help:
	@echo "synth-part synth-top     synthesis of the partition and the top"
	@echo "place-part place-top     floorplan, power grid, scan and placement of each level"
	@echo "views-part               abstract and timing views of the placed partition"
	@echo "groute-top               global route of the placed top, with its congestion report and map"
	@echo "check-floorplan          floorplan and scan targets of both placed levels"
	@echo "ci-flow                  the layout flow at full size, as far as it goes"
	@echo "cases model-test         test cases from the reference model, and its self-checks"
	@echo "check-part check-top     sign-off's lock, design, bench and mutant checks of each level"
	@echo "equiv-part               equivalence of the routed partition with the RTL"
	@echo "scan-part reset-x-part   scan shift and reset simulations of the routed partition"
	@echo "equiv-top                equivalence of the top's netlist with the RTL (TOP_NETLIST=FILE)"
	@echo "scan-top reset-x-top     scan shift and reset simulations of the top's netlist (TOP_NETLIST=FILE)"
	@echo "clock-targets            clock insertion, skew, taps, slew and hold buffers of the routed top"
	@echo "flat-timing              setup and hold across both levels, each mode and corner"
	@echo "ci                       everything that continuous integration runs"

# Sign-off's source checks of each level
SOURCE_CHECKS ?= lock,design,bench,mutants

.PHONY: check-part check-top ci
check-part:
	signoff run signoff/iso_partition.toml --only $(SOURCE_CHECKS) --out build/signoff/iso_partition.source

check-top:
	signoff run signoff/kasama_gmt.toml --only $(SOURCE_CHECKS) --out build/signoff/kasama_gmt.source

# Simulations of the routed partition netlist
.PHONY: scan-part reset-x-part
scan-part: $(PART)/layout/final.v
	python3 scripts/scan_shift.py --netlist $< --work $(PART)/scan

# Unit delay in the flip-flops and latches, so that the clock tree cannot race the data
reset-x-part: $(PART)/layout/final.v
	@mkdir -p $(PART)/reset
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#1' $(CELLS)/verilog/primitives.v $(CELLS)/verilog/sky130_fd_sc_hd.v \
		$(abspath $<) $(abspath tb/netlist/partition_reset_tb.sv) > $(PART)/reset/files.f
	$(RESET_X_SIM) -f $(PART)/reset/files.f > $(PART)/reset/reset.log 2>&1; status=$$?; \
		grep -E '^(reset:|RESET )' $(PART)/reset/reset.log; \
		test $$status -eq 0 && grep -qx 'RESET PASS' $(PART)/reset/reset.log

# Simulations of the top's netlist, with the routed partition and the kit's SRAM model
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: scan-top reset-x-top
scan-top: $(TOP_NETLIST) $(PART_NETLIST) $(SRAM_MODEL)
	SCAN_SHIFT_SIM="$(TOP_SCAN_SHIFT_SIM)" python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --work $(TOP_CHECKS)/scan \
		--partition $(PART_NETLIST) --sram-model $(SRAM_MODEL) --bench tb/scan/top_scan_shift_tb.sv --chains 21

reset-x-top: $(TOP_NETLIST) $(PART_NETLIST) $(SRAM_MODEL)
	@mkdir -p $(TOP_CHECKS)/reset
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#1' $(CELLS)/verilog/primitives.v $(CELLS)/verilog/sky130_fd_sc_hd.v \
		$(SRAM_MODEL) $(abspath $(PART_NETLIST)) $(abspath $(TOP_NETLIST)) $(abspath tb/netlist/top_reset_tb.sv) \
		> $(TOP_CHECKS)/reset/files.f
	$(TOP_RESET_X_SIM) -f $(TOP_CHECKS)/reset/files.f > $(TOP_CHECKS)/reset/reset.log 2>&1; status=$$?; \
		grep -E '^(reset:|RESET )' $(TOP_CHECKS)/reset/reset.log; \
		test $$status -eq 0 && grep -qx 'RESET PASS' $(TOP_CHECKS)/reset/reset.log

# Continuous integration
ci:
	$(MAKE) model-test
	$(MAKE) check-part
	$(MAKE) check-top
	$(MAKE) equiv-part scan-part reset-x-part
	$(MAKE) ci-flow
