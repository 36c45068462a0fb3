# Kasama-GMT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# Netlists and work folder of the top's netlist checks, the final netlists unless given
# They stand ahead of the includes, because the equivalence include names TOP_NETLIST as a prerequisite.
include flow/design.mk
TOP_NETLIST ?= build/flow/$(TOP_CELL)/layout/final.v
PART_NETLIST ?= build/flow/$(PART_CELL)/layout/final.v
TOP_CHECKS ?= build/flow/$(TOP_CELL)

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
	@echo "cts-top route-top        H-tree and leaf trees, and routing of the top"
	@echo "eco-top                  repairs of timing, limits and antennas on the routed top, routed in place"
	@echo "final-top                final database, parasitics and GDS of the top with the SRAMs and partitions"
	@echo "check-antennas-top       antenna check of the routed top by the open tool's own check (ANTENNA_DEF=FILE)"
	@echo "handoff                  hand-off folder of both routed levels, with its manifest"
	@echo "pictures                 layout and clock-tree pictures of the routed levels into runs/pictures"
	@echo "check-routed             unconstrained ends, unrouted nets, supplies, macros and slack of both routed levels"
	@echo "signoff                  every level of both designs from a clean build, sign-off of all four and the project's checks"
	@echo "check-floorplan          floorplan, scan and spare cell targets of both placed levels"
	@echo "check-spares-routed      spare cells of both routed levels; check-spares-fault sees the check fail once"
	@echo "ci-flow                  the layout flow at full size through detailed routing, with the routed levels' checks"
	@echo "cases model-test         test cases from the reference model, and its self-checks"
	@echo "check-part check-top     sign-off's lock, design, bench and mutant checks of each level"
	@echo "bench-event-count        the bench's run of 8,192 events, which reads the event counter past bit 13"
	@echo "bench-read-once          the bench with the read-once check and the crossing model on both designs' sources"
	@echo "l2-TARGET                any target for the two-lane derivative (iso_partition_l2, kasama_gmt_l2)"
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
	signoff run signoff/$(PART_CELL).toml --only $(SOURCE_CHECKS) --out build/signoff/$(PART_CELL).source

check-top:
	signoff run signoff/$(TOP_CELL).toml --only $(SOURCE_CHECKS) --out build/signoff/$(TOP_CELL).source

# Any target of the two-lane derivative, as l2-TARGET
l2-%:
	$(MAKE) DESIGN=l2 $*

# Simulations of the routed partition netlist
.PHONY: scan-part reset-x-part
scan-part: $(PART)/layout/final.v $(DESIGN_SOURCES)
	python3 scripts/scan_shift.py --netlist $< --work $(PART)/scan --bench $(TB_DIR)/scan/scan_shift_tb.sv

# Unit delay in the flip-flops and latches, so that the clock tree cannot race the data
reset-x-part: $(PART)/layout/final.v $(DESIGN_SOURCES)
	@mkdir -p $(PART)/reset
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#1' $(CELLS)/verilog/primitives.v $(CELLS)/verilog/sky130_fd_sc_hd.v \
		$(abspath $<) $(abspath $(TB_DIR)/netlist/partition_reset_tb.sv) > $(PART)/reset/files.f
	$(RESET_X_SIM) -f $(PART)/reset/files.f > $(PART)/reset/reset.log 2>&1; status=$$?; \
		grep -E '^(reset:|RESET )' $(PART)/reset/reset.log; \
		test $$status -eq 0 && grep -qx 'RESET PASS' $(PART)/reset/reset.log

# Simulations of the top's netlist, with the routed partition and the kit's SRAM model
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/$(SRAM).v

.PHONY: scan-top reset-x-top
scan-top: $(TOP_NETLIST) $(PART_NETLIST) $(SRAM_MODEL) $(DESIGN_SOURCES)
	SCAN_SHIFT_SIM="$(TOP_SCAN_SHIFT_SIM)" python3 scripts/scan_shift.py --netlist $(TOP_NETLIST) --work $(TOP_CHECKS)/scan \
		--partition $(PART_NETLIST) --sram-model $(SRAM_MODEL) --bench $(TB_DIR)/scan/top_scan_shift_tb.sv --chains 21

reset-x-top: $(TOP_NETLIST) $(PART_NETLIST) $(SRAM_MODEL) $(DESIGN_SOURCES)
	@mkdir -p $(TOP_CHECKS)/reset
	printf '%s\n' +define+FUNCTIONAL '+define+UNIT_DELAY=#1' $(CELLS)/verilog/primitives.v $(CELLS)/verilog/sky130_fd_sc_hd.v \
		$(SRAM_MODEL) $(abspath $(PART_NETLIST)) $(abspath $(TOP_NETLIST)) $(abspath $(TB_DIR)/netlist/top_reset_tb.sv) \
		> $(TOP_CHECKS)/reset/files.f
	$(TOP_RESET_X_SIM) -f $(TOP_CHECKS)/reset/files.f > $(TOP_CHECKS)/reset/reset.log 2>&1; status=$$?; \
		grep -E '^(reset:|RESET )' $(TOP_CHECKS)/reset/reset.log; \
		test $$status -eq 0 && grep -qx 'RESET PASS' $(TOP_CHECKS)/reset/reset.log

# Every level of both designs from a clean build to GDS and the hand-offs, sign-off of each level, and the
# project's own checks
# It runs outside continuous integration and goes on after a failure, so that its log names every miss.
PROJECT_CHECKS := check-routed check-floorplan check-spares-routed check-spares-fault equiv-part scan-part reset-x-part \
	equiv-top scan-top reset-x-top clock-targets flat-timing check-antennas-top bench-read-once

# The two-lane derivative's levels, sign-off and checks follow the released design's.
L2_CHECKS := check-routed check-floorplan check-spares-routed check-spares-fault equiv-part scan-part reset-x-part \
	equiv-top scan-top reset-x-top clock-targets flat-timing check-antennas-top

.PHONY: signoff
signoff:
	$(MAKE) clean-flow
	$(MAKE) DESIGN=l2 clean-flow
	$(MAKE) layout-part views-part layout-top
	status=0; \
	$(MAKE) handoff || { echo "signoff: handoff fails"; status=1; }; \
	$(MAKE) DESIGN=l2 layout-part views-part layout-top || { echo "signoff: the derivative's layout fails"; status=1; }; \
	$(MAKE) DESIGN=l2 handoff || { echo "signoff: the derivative's handoff fails"; status=1; }; \
	signoff run signoff/iso_partition.toml || status=1; \
	signoff run signoff/kasama_gmt.toml || status=1; \
	signoff run signoff/iso_partition_l2.toml || status=1; \
	signoff run signoff/kasama_gmt_l2.toml || status=1; \
	for check in $(PROJECT_CHECKS); do \
		$(MAKE) $$check || { echo "signoff: $$check fails"; status=1; }; \
	done; \
	for check in $(L2_CHECKS); do \
		$(MAKE) DESIGN=l2 $$check || { echo "signoff: $$check of the derivative fails"; status=1; }; \
	done; \
	exit $$status

# The event counter past bit 13, which takes 8,192 events and so more time than sign-off's bench allows
.PHONY: bench-event-count
bench-event-count:
	scripts/run_bench.sh event_count

# The bench's runs with the read-once check and the crossing model, which reach into the design and so stay out
# of sign-off's bench: every case and run of the released sources, the derivative's, and each design's event-count
# and crossing runs
.PHONY: bench-read-once
bench-read-once: l2-sources
	scripts/run_bench.sh $$(ls tests/cases) ahb resets ports switch event_count crossing
	scripts/run_bench.sh --sources $(L2_SOURCES) $$(ls tests/cases_l2) ahb resets ports switch event_count crossing

# Continuous integration
ci:
	$(MAKE) model-test
	$(MAKE) check-part
	$(MAKE) check-top
	$(MAKE) bench-read-once
	$(MAKE) equiv-part scan-part reset-x-part
	$(MAKE) ci-flow
	$(MAKE) equiv-top scan-top reset-x-top
	$(MAKE) final-top
	$(MAKE) DESIGN=l2 check-part check-top
	$(MAKE) DESIGN=l2 ci-flow
	$(MAKE) DESIGN=l2 equiv-part scan-part reset-x-part equiv-top scan-top reset-x-top
