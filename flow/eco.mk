# ECO of the routed top

# The metal-only ECO of release 1.3 on the routed top of 1.2, with its equivalence targets. The Makefile no
# longer includes this file, since the top is laid out from the RTL that holds the change, and it runs at commit
# d786460, where the Makefile includes it.
include tools/eco_equivalence.mk

# Base, folders and patches
# The ECO takes the routed levels that stand in ECO_FROM and never builds them, so it can run on another build's
# folders as they are. Its inputs are copied by content into its own folder, and its layout, GDS and checks stay
# there. The RTL and bench patches in eco/ apply to a copy of the sources in build/eco/src, which is synced by
# content, so that an unchanged patch leaves the later stages alone.
ECO_FROM ?= $(FLOW)
ECO := $(FLOW)/kasama_gmt_eco
ECO_START := $(ECO)/start
ECO_SOURCES := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CHANGES ?= eco/changes.txt
ECO_LIMIT_NETS ?= eco/limit_nets.txt

# Stage of the layout: metal (spare cells and wiring alone) or functional (new cells, placed and routed)
ECO_MODE ?= metal

# The patched RTL: every file of the base and the files that the patches add, the package first
ECO_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES) /dev/null | sort -u)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,rtl/kasama_pkg.sv \
	$(filter-out rtl/kasama_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_NEW_RTL))))

.PHONY: eco-sources eco-start synth-eco

# Copy the sources and apply every patch to the copy
# Each run patches a copy of its own, so that makes side by side do not meet.
eco-sources:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so there is no change to make"; exit 1; }
	@mkdir -p build/eco $(ECO_SOURCES)
	@new=$$(mktemp -d build/eco/new.XXXXXX) && cp -r rtl tb $$new/ && \
	for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $$new --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done && \
	rsync -rc --delete $$new/ $(ECO_SOURCES)/ && rm -rf $$new
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

$(ECO_RTL_FILES): eco-sources ;

# Routed levels and views that the ECO starts from, and the final DEFs of release 1.2 by SHA-256
ECO_INPUTS := kasama_gmt/layout/final.odb kasama_gmt/layout/final.def kasama_gmt/layout/final.v \
	kasama_gmt/layout/final.gds iso_partition/layout/final.def iso_partition/layout/final.gds iso_partition/layout/final.v \
	$(foreach corner,slow typical fast,iso_partition/layout/final.$(corner).spef) \
	$(foreach file,lef slow.lib typical.lib fast.lib v slow.spef typical.spef fast.spef,iso_partition/views/iso_partition.$(file)) \
	views/$(SRAM).lef views/$(SRAM).lib views/sky130_fd_sc_hd.lef

ECO_BASE_DEFS := e1d804f6710de9281f896b3d30ce3fe13b4e63a55d12eeec206a16d758a80a21 kasama_gmt/layout/final.def \
	82415a41f2984235479f99da70eea3a3d31e1b123688e5b00e8ab5651c34d97c iso_partition/layout/final.def

# Copy each input only when its content changed, and stop unless the layouts are those of release 1.2
eco-start:
	@for file in $(ECO_INPUTS); do \
		test -f $(ECO_FROM)/$$file || { echo "eco: no $(ECO_FROM)/$$file, the ECO needs the routed levels"; exit 1; }; \
		mkdir -p $(ECO_START)/$$(dirname $$file); \
		cmp -s $(ECO_FROM)/$$file $(ECO_START)/$$file || cp -p $(ECO_FROM)/$$file $(ECO_START)/$$file; \
	done
	@cd $(ECO_START) && printf '%s  %s\n' $(ECO_BASE_DEFS) | sha256sum --check --quiet \
		|| { echo "eco: the routed levels in $(ECO_FROM) are not those of release 1.2"; exit 1; }
	@cd $(ECO_START) && sha256sum $(ECO_INPUTS) > inputs.sha.$$$$ && \
		if cmp -s inputs.sha.$$$$ inputs.sha; then rm inputs.sha.$$$$; else mv inputs.sha.$$$$ inputs.sha; echo "eco: new start from $(ECO_FROM)"; fi

$(ECO_START)/inputs.sha: eco-start ;

ECO_BASE := $(ECO_START)/kasama_gmt/layout
ECO_PART := $(ECO_START)/iso_partition
ECO_SRAM_LIB := $(ECO_START)/views/$(SRAM).lib
ECO_LEFS := --lef $(ECO_START)/views/sky130_fd_sc_hd.lef --lef $(ECO_START)/views/$(SRAM).lef \
	--lef $(ECO_PART)/views/iso_partition.lef

# Synthesis of the patched RTL, which sign-off's equivalence compares with the ECO's final netlist
synth-eco: $(ECO)/synth/kasama_gmt.v

$(ECO)/synth/inputs.sha: $(ECO_RTL_FILES) constraints/kasama_gmt.func.sdc tools/synth.tcl flow/flow.mk
	$(stamp)

eco_synth_env = $(synth_env) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_TOP=kasama_gmt SYNTH_BLACKBOX=iso_partition \
	SYNTH_LIBS="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIB)" \
	SYNTH_KEEP_HIERARCHY="merge_rank merge_place" SYNTH_SDC=constraints/kasama_gmt.func.sdc

$(ECO)/synth/kasama_gmt.v: $(ECO)/synth/inputs.sha $(ECO_START)/inputs.sha
	$(eco_synth_env) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO)/synth/reports $(call run_synthesis,$(ECO)/synth/synth.log)

# The same synthesis with the spares' gates alone, from which the metal-only patch is taken
# Every combinational cell but the spare kinds is barred; registers keep their usual cells, and the mapper refuses
# a new one that no spare flip-flop can stand for.
SPARE_GATES := nand2_1 nor2_1 inv_2 mux2_1 xor2_1 a21o_1 o21a_1 buf_4 buf_8 dlygate4sd3_1 conb_1
SPARE_BARRED = $(shell sed -n 's/^ *cell *( *"\(sky130_fd_sc_hd__[a-z0-9_]*\)" *).*/\1/p' $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	| grep -v -E '__($(subst $() ,|,$(SPARE_GATES)))$$' | grep -v -E '__(df|dl[a-xz]|sdlclkp)')

$(ECO)/synth_spares/kasama_gmt.v: $(ECO)/synth/inputs.sha $(ECO_START)/inputs.sha
	@mkdir -p $(@D)
	$(eco_synth_env) SYNTH_DONT_USE="$(SPARE_BARRED) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO)/synth_spares/reports $(call run_synthesis,$(ECO)/synth_spares/synth.log)

# Patch: the cones of the new registers and of the changed points (ECO_CHANGES), and their spares
# The metal-only patch is taken from the spare synthesis and mapped onto free spares near its pins; the functional
# one is taken from the plain synthesis and placed as new cells.
.PHONY: eco-patch eco-layout final-eco

eco-patch: $(ECO)/layout/patch.tcl

ifeq ($(ECO_MODE),metal)
$(ECO)/layout/patch.json: $(ECO)/synth_spares/kasama_gmt.v $(ECO_START)/inputs.sha $(ECO_CHANGES) scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --routed $(ECO_BASE)/final.v --patched $< --points $(ECO_CHANGES) $(ECO_LEFS) --json $@

# The scheduler's events are registered where the merge keeps the word status, in the south band between the
# channel of partitions 1 and 2 and the output registers, and the status's last flip-flops stand within reach of
# the output buffers (specification, word status)
ECO_MAP_OPTIONS := --crossing-first --region u_merge_sort=south \
	--place 'u_merge_sort.out_status*=south_1[6-9],south_2?' \
	--place 'u_merge_sort.event_*=south_[3-9],south_1[0-4]' \
	--place 'u_merge_sort.start_*=south_[3-9],south_1[0-4]' \
	--place 'u_merge_sort.*=south_[3-9],south_1?,south_2?'

$(ECO)/layout/patch.tcl: $(ECO)/layout/patch.json scripts/spare_map.py
	@mkdir -p $(@D)/reports
	python3 scripts/spare_map.py $(ECO_MAP_OPTIONS) --patch $< --def $(ECO_BASE)/final.def $(ECO_LEFS) \
		--tcl $@ --report $(@D)/reports/spare_map.txt
else
$(ECO)/layout/patch.tcl: $(ECO)/synth/kasama_gmt.v $(ECO_START)/inputs.sha $(ECO_CHANGES) scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --routed $(ECO_BASE)/final.v --patched $< --points $(ECO_CHANGES) $(ECO_LEFS) --tcl $@
endif

# Layout on the copy of the routed top, with the copied views
eco_env = LEVEL=kasama_gmt WORK=$(ECO)/layout SDC=constraints/kasama_gmt.func.sdc TEST_PINS_FREE=1 \
	LAYOUT_HOOK=$(LAYOUT_HOOK) METAL_ECO_HOOK=$(METAL_ECO_HOOK) CELL_LEF=$(ECO_START)/views/sky130_fd_sc_hd.lef \
	MACRO_LEFS="$(ECO_START)/views/$(SRAM).lef $(ECO_PART)/views/iso_partition.lef" \
	MACRO_LIBS_SLOW="$(ECO_SRAM_LIB) $(ECO_PART)/views/iso_partition.slow.lib" \
	MACRO_LIBS_TYPICAL="$(ECO_SRAM_LIB) $(ECO_PART)/views/iso_partition.typical.lib" \
	MACRO_LIBS_FAST="$(ECO_SRAM_LIB) $(ECO_PART)/views/iso_partition.fast.lib"

# The stage reads the copy of the routed database through a link, so that nothing writes to it
$(ECO)/layout/0_routed.odb: | $(ECO_START)/inputs.sha
	@mkdir -p $(@D)
	ln -sfn $(abspath $(ECO_BASE)/final.odb) $@

eco-layout: $(ECO)/layout/7_eco.odb

# The metal-only stage fails unless the route is clean and every cell stands as it stood
ifeq ($(ECO_MODE),metal)
$(ECO)/layout/7_eco.odb: $(ECO)/layout/0_routed.odb $(ECO)/layout/patch.tcl flow/eco_metal.tcl $(METAL_ECO_HOOK) \
		$(ECO_LIMIT_NETS) $(top_common)
	$(eco_env) ECO_PATCH=$(ECO)/layout/patch.tcl ECO_LIMIT_NETS=$(ECO_LIMIT_NETS) \
		$(call run_layout,flow/eco_metal.tcl,$(@D)/7_eco.log)
	@grep -qx "violations 0" $(@D)/reports/eco_status.txt && grep -qx "antennas 0" $(@D)/reports/eco_status.txt \
		&& grep -qx "cells_changed 0" $(@D)/reports/eco_status.txt \
		|| { rm -f $@; echo "eco: the metal-only stage is not clean, see $(@D)/reports/eco_status.txt"; exit 1; }
else
$(ECO)/layout/7_eco.odb: $(ECO)/layout/0_routed.odb $(ECO)/layout/patch.tcl flow/eco_functional.tcl $(top_common)
	$(eco_env) ECO_PATCH=$(ECO)/layout/patch.tcl $(call run_layout,flow/eco_functional.tcl,$(@D)/7_eco.log)
	@grep -qx "violations 0" $(@D)/reports/eco_status.txt && grep -qx "antennas 0" $(@D)/reports/eco_status.txt \
		|| { rm -f $@; echo "eco: the ECO's route is not clean, see $(@D)/reports/eco_status.txt"; exit 1; }
endif

# Final database, parasitics and GDS
ECO_FINAL := $(foreach file,def v sdc slow.spef typical.spef fast.spef,$(ECO)/layout/final.$(file))
$(ECO_FINAL): $(ECO)/layout/final.odb ;

final-eco: $(ECO)/layout/final.gds

$(ECO)/layout/final.odb: $(ECO)/layout/7_eco.odb flow/finish.tcl $(top_common)
	$(eco_env) FINISH_START=7_eco $(call run_layout,flow/finish.tcl,$(@D)/8_final.log)

$(ECO)/layout/final.gds: $(ECO)/layout/final.def $(ECO_START)/inputs.sha scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --gds $@ --lef $(ECO_START)/views/$(SRAM).lef --lef $(ECO_PART)/views/iso_partition.lef \
		--cell-gds $(SRAM_GDS) --cell-gds $(ECO_PART)/layout/final.gds 2>&1 | tee $(@D)/9_gds.log

# Point list of the equivalence against the base: the changed points and the used spare flip-flops
# eco/points.txt is written from the mapping report and committed; the check fails while it differs from the
# list that the final layout gives.
.PHONY: eco-points check-eco-points

$(ECO)/points.txt: $(ECO_CHANGES) $(ECO)/layout/final.odb scripts/eco_points.py
	python3 scripts/eco_points.py --changes $(ECO_CHANGES) --mapping $(ECO)/layout/reports/spare_map.txt \
		--def $(ECO)/layout/final.def --out $@

eco-points: $(ECO)/points.txt
	cp $< eco/points.txt

check-eco-points: $(ECO)/points.txt
	@diff eco/points.txt $< \
		|| { echo "eco points: FAIL, eco/points.txt is not the list of the final layout; make eco-points writes it"; exit 1; }
	@echo "eco points: PASS, eco/points.txt names the $$(grep -c '^[^#[:space:]]' $<) points of the final layout"

# XOR of the ECO's GDS against the base's, which may differ on the contact, metal and via layers alone
# CI compares the window around the ECO's nets; make signoff compares the whole die.
.PHONY: check-eco-layers check-eco-layers-window check-layers-fault

$(ECO)/compare/gds_xor.txt: $(ECO)/layout/final.gds scripts/gds_xor.py
	@mkdir -p $(@D)
	python3 scripts/gds_xor.py --before $(ECO_BASE)/final.gds --after $< \
		--skip-cell iso_partition --skip-cell $(SRAM) --report $@

$(ECO)/compare/window.txt: $(ECO)/layout/final.def scripts/eco_window.py
	@mkdir -p $(@D)
	python3 scripts/eco_window.py --def $< --nets $(ECO)/layout/reports/eco_nets.txt --margin 20 --out $@

$(ECO)/compare/gds_xor_window.txt: $(ECO)/layout/final.gds $(ECO)/compare/window.txt scripts/gds_xor.py
	python3 scripts/gds_xor.py --before $(ECO_BASE)/final.gds --after $< --window $(ECO)/compare/window.txt \
		--skip-cell iso_partition --skip-cell $(SRAM) --report $@

check-eco-layers: $(ECO)/compare/gds_xor.txt scripts/check_xor_layers.py
	python3 scripts/check_xor_layers.py --report $<

check-eco-layers-window: $(ECO)/compare/gds_xor_window.txt scripts/check_xor_layers.py
	python3 scripts/check_xor_layers.py --report $<

# The layer check on the XOR report of release 1.1, whose ECO changed base layers, must fail at exactly those
LAYERS_FAULT := tests/layers/gds_xor_release_1.1

check-layers-fault: scripts/check_xor_layers.py $(LAYERS_FAULT).txt $(LAYERS_FAULT).expected
	@mkdir -p $(ECO)
	@if python3 scripts/check_xor_layers.py --report $(LAYERS_FAULT).txt > $(ECO)/layers_fault.txt; then \
		echo "layers fault: FAIL, the check passed on the XOR of release 1.1"; exit 1; fi
	@grep '^outside: ' $(ECO)/layers_fault.txt | diff - $(LAYERS_FAULT).expected \
		|| { echo "layers fault: FAIL, the check failed on other layers than expected"; exit 1; }
	@echo "layers fault: PASS, the check failed at the $$(wc -l < $(LAYERS_FAULT).expected) base layers of release 1.1"

# Spare cells of the ECO's routed top: the used ones by name with their new nets, every other one by the pin rules,
# and the spares left in each region
.PHONY: check-spares-eco check-spares-eco-fault

spares_eco = python3 scripts/check_floorplan.py --level kasama_gmt --def $(1) --routed --eco $(ECO)/layout/reports \
	--lef $(ECO_START)/views/$(SRAM).lef --lef $(ECO_PART)/views/iso_partition.lef

check-spares-eco: $(ECO)/layout/final.def scripts/check_floorplan.py
	$(call spares_eco,$<)

# The same check with an input of an unused spare moved onto a functional net, which must fail at that pin alone
# The spare stands in the AHB region, far from the cells that the ECO wires.
SPARE_ECO_FAULT := $(ECO)/spare_fault
SPARE_ECO_FAULT_CELL := spare_north_0_nand2
SPARE_ECO_FAULT_PIN := B

check-spares-eco-fault: $(ECO)/layout/final.def scripts/move_pin_net.py scripts/check_floorplan.py
	@mkdir -p $(SPARE_ECO_FAULT)
	@! grep -qw '$(SPARE_ECO_FAULT_CELL)' $(ECO)/layout/reports/spare_map.txt $(ECO)/layout/reports/eco_delays.txt \
		$(ECO)/layout/reports/eco_diodes.txt $(ECO)/layout/reports/eco_buffers.txt \
		|| { echo "spare eco fault: FAIL, the ECO uses $(SPARE_ECO_FAULT_CELL)"; exit 1; }
	python3 scripts/move_pin_net.py --def $< --out $(SPARE_ECO_FAULT)/final.def $(SPARE_ECO_FAULT_CELL) $(SPARE_ECO_FAULT_PIN)
	-$(call spares_eco,$<) > $(SPARE_ECO_FAULT)/clean.txt
	@if $(call spares_eco,$(SPARE_ECO_FAULT)/final.def) > $(SPARE_ECO_FAULT)/fault.txt; then \
		echo "spare eco fault: FAIL, the check passed on an unused spare input moved onto a functional net"; exit 1; fi
	@cat $(SPARE_ECO_FAULT)/fault.txt
	@grep -q '^check: spare pins: FAIL: .*; $(SPARE_ECO_FAULT_CELL)/$(SPARE_ECO_FAULT_PIN) on [^,]*, not spare_' $(SPARE_ECO_FAULT)/fault.txt \
		|| { echo "spare eco fault: FAIL, the spare pins check does not name $(SPARE_ECO_FAULT_CELL)/$(SPARE_ECO_FAULT_PIN)"; exit 1; }
	@grep '^check: ' $(SPARE_ECO_FAULT)/clean.txt | grep -v '^check: spare pins:' > $(SPARE_ECO_FAULT)/clean.other.txt
	@grep '^check: ' $(SPARE_ECO_FAULT)/fault.txt | grep -v '^check: spare pins:' > $(SPARE_ECO_FAULT)/fault.other.txt
	@diff $(SPARE_ECO_FAULT)/clean.other.txt $(SPARE_ECO_FAULT)/fault.other.txt \
		|| { echo "spare eco fault: FAIL, the check failed for another reason than the one expected"; exit 1; }
	@echo "spare eco fault: PASS, the check failed at $(SPARE_ECO_FAULT_CELL)/$(SPARE_ECO_FAULT_PIN) only"

# Checks of the ECO's top: the netlist simulations, the clock targets and flat timing, with the copied partition
# The target sessions find each level under one folder, so the ECO's top stands there as kasama_gmt.
ECO_TARGET_FLOW := build/eco/flow

.PHONY: eco-target-flow scan-eco reset-x-eco clock-targets-eco flat-timing-eco eco-compare

eco-target-flow: $(ECO_START)/inputs.sha
	@mkdir -p $(ECO_TARGET_FLOW)
	@ln -sfn $(abspath $(ECO)) $(ECO_TARGET_FLOW)/kasama_gmt
	@ln -sfn $(abspath $(ECO_PART)) $(ECO_TARGET_FLOW)/iso_partition
	@ln -sfn $(abspath $(ECO_START)/views) $(ECO_TARGET_FLOW)/views

scan-eco: $(ECO_FINAL)
	$(MAKE) scan-top TOP_NETLIST=$(ECO)/layout/final.v TOP_CHECKS=$(ECO) PART_NETLIST=$(ECO_PART)/layout/final.v

reset-x-eco: $(ECO_FINAL)
	$(MAKE) reset-x-top TOP_NETLIST=$(ECO)/layout/final.v TOP_CHECKS=$(ECO) PART_NETLIST=$(ECO_PART)/layout/final.v

clock-targets-eco: $(ECO_FINAL) eco-target-flow
	$(MAKE) clock-targets TARGET_FLOW=$(ECO_TARGET_FLOW) TARGETS=$(ECO)/targets

flat-timing-eco: $(ECO_FINAL) eco-target-flow
	$(MAKE) flat-timing TARGET_FLOW=$(ECO_TARGET_FLOW) TARGETS=$(ECO)/targets

# The H-tree's taps of the ECO at both corners, to set beside the hand-off's of the base
eco-compare: $(ECO_FINAL)
	@mkdir -p $(ECO)/compare
	$(eco_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(ECO)/compare $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.slow.log)
	$(eco_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(ECO)/compare $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.fast.log)

# The base netlist, which the equivalence against the base reads
$(ECO_BASE)/final.v: $(ECO_START)/inputs.sha ;

# The ECO's layout and the checks that continuous integration runs on it
.PHONY: ci-eco

ci-eco:
	$(MAKE) final-eco
	$(MAKE) check-eco-points
	$(MAKE) check-eco-layers-window
	$(MAKE) check-layers-fault
	$(MAKE) equiv-eco-diff equiv-eco-diff-shift equiv-eco-diff-shift-fault

# Hand-off of release 1.3: the ECO's top with the partition of 1.2, in a folder of its own with its manifest
# The partition's files are those of the hand-off of 1.2 (HANDOFF_ECO_BASE), and the manifest check holds them to
# its sums and to the partition that the ECO started from. The integration notes are copied in as they stand.
HANDOFF_ECO := build/handoff-1.3
HANDOFF_ECO_WORK := $(ECO)/handoff
HANDOFF_ECO_BASE ?= $(HANDOFF)
HANDOFF_ECO_NOTES ?= doc/integration.rst

HANDOFF_ECO_TOP := $(foreach file,v def gds slow.spef typical.spef fast.spef,$(HANDOFF_ECO)/kasama_gmt.$(file))
HANDOFF_ECO_SDC := $(foreach mode,func shift,$(HANDOFF_ECO)/kasama_gmt.$(mode).sdc)
HANDOFF_ECO_PART := $(foreach file,lef slow.lib typical.lib fast.lib v slow.spef typical.spef fast.spef func.sdc shift.sdc budgets.txt,\
	$(HANDOFF_ECO)/iso_partition.$(file))
HANDOFF_ECO_FILES := $(HANDOFF_ECO_TOP) $(HANDOFF_ECO_SDC) $(HANDOFF_ECO_PART) $(HANDOFF_ECO)/integration.rst

.PHONY: handoff-eco check-handoff-eco

# The ECO's hand-off belongs to the released design
ifeq ($(DESIGN),released)
handoff: handoff-eco
endif
handoff-eco: $(HANDOFF_ECO)/MANIFEST

$(HANDOFF_ECO_TOP): $(HANDOFF_ECO)/kasama_gmt.%: $(ECO)/layout/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO_PART): $(HANDOFF_ECO)/%: $(HANDOFF_ECO_BASE)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO)/integration.rst: $(HANDOFF_ECO_NOTES)
	@mkdir -p $(@D)
	cp $< $@

# Constraints of the ECO's top in plain numbers, read back into a fresh session with the hand-off netlist
$(HANDOFF_ECO)/kasama_gmt.%.sdc: constraints/kasama_gmt.%.sdc $(ECO)/layout/final.odb $(ECO)/layout/final.slow.spef \
		$(ECO)/layout/final.fast.spef $(HANDOFF_ECO)/kasama_gmt.v $(HANDOFF_ECO)/iso_partition.lef \
		$(HANDOFF_ECO)/iso_partition.slow.lib flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(top_common)
	@mkdir -p $(@D) $(HANDOFF_ECO_WORK)
	$(eco_env) SDC=$< MODE=$* OUT=$(HANDOFF_ECO) env -u TEST_PINS_FREE -u VIEWS_WITHOUT_DRIVERS \
		$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_ECO_WORK)/kasama_gmt.$*.sdc.log)
	LEVEL=kasama_gmt HANDOFF_SDC=$@ NETLIST=$(HANDOFF_ECO)/kasama_gmt.v \
		LEFS="$(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(ECO_START)/views/sky130_fd_sc_hd.lef $(ECO_START)/views/$(SRAM).lef $(HANDOFF_ECO)/iso_partition.lef" \
		LIBERTY="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ECO_SRAM_LIB) $(HANDOFF_ECO)/iso_partition.slow.lib" \
		$(call run_layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_ECO_WORK)/kasama_gmt.$*.check.log) || { rm -f $@; exit 1; }

# Manifest: size in bytes, SHA-256 and name of every file, then the partition's check
$(HANDOFF_ECO)/MANIFEST: $(HANDOFF_ECO_FILES) $(HANDOFF_ECO_BASE)/MANIFEST
	@commit=$$(git describe --always --dirty); cd $(HANDOFF_ECO) && { \
		echo "Kasama-GMT release 1.3 hand-off, written by make handoff in a checkout of $$commit"; \
		for file in $(notdir $(HANDOFF_ECO_FILES)); do \
			printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
		done; } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(words $(HANDOFF_ECO_FILES)) files in $(HANDOFF_ECO), listed in $@"
	$(MAKE) check-handoff-eco

# The partition's files must have the sums of the hand-off of 1.2, and its views those of the ECO's start
check-handoff-eco:
	@status=0; \
	for file in $(notdir $(HANDOFF_ECO_PART)); do \
		base=$$(awk -v name=$$file '$$3 == name { print $$2 }' $(HANDOFF_ECO_BASE)/MANIFEST); \
		now=$$(awk -v name=$$file '$$3 == name { print $$2 }' $(HANDOFF_ECO)/MANIFEST); \
		if [ -z "$$base" ] || [ "$$base" != "$$now" ]; then echo "handoff: $$file differs from the hand-off of 1.2"; status=1; fi; \
		case $$file in *.lef|*.lib|*.v|*.spef) \
			cmp -s $(HANDOFF_ECO)/$$file $(ECO_PART)/views/$$file \
				|| { echo "handoff: $$file is not the partition that the ECO started from"; status=1; };; \
		esac; \
	done; \
	test $$status -eq 0 && echo "handoff: the partition's $(words $(HANDOFF_ECO_PART)) files are those of 1.2, by SHA-256"; \
	exit $$status

.PHONY: clean-eco
clean-flow: clean-eco
clean-eco:
	rm -rf $(ECO) build/eco $(HANDOFF_ECO)

# Picture of the ECO on the routed top: the spares that it wired and the wires of their nets
.PHONY: pictures-eco
pictures-eco: $(ECO)/layout/final.def | $(CELL_LEF) $(VIEWS)/$(SRAM).lef
	python3 scripts/eco_picture.py --before $(ECO_BASE)/final.def --after $(ECO)/layout/final.def \
		$(picture_lefs) --png $(PICTURES)/top_eco.png
