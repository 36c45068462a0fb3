# Functional ECO of the routed top, for the next change after release 1.2
# The RTL and bench patches of such a change stand in eco/ and apply to a copy in build/eco/src, which is synced by
# content, so that an unchanged patch leaves the later stages alone. Release 1.2 has none; release 1.1 was made so,
# and its patches stand in its own commit.

ECO_SOURCES := build/eco/src
ECO := $(FLOW)/kasama_gmt_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The patched RTL: every file of the base and the files that the patches add, the package first
ECO_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,rtl/kasama_pkg.sv \
	$(filter-out rtl/kasama_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_NEW_RTL))))

.PHONY: eco-sources synth-eco

# Copy the sources and apply every patch to the copy
eco-sources:
	@rm -rf build/eco/new
	@mkdir -p build/eco/new $(ECO_SOURCES)
	@cp -r rtl tb build/eco/new/
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/, so there is no change to make"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d build/eco/new --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete build/eco/new/ $(ECO_SOURCES)/
	@rm -rf build/eco/new
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

$(ECO_RTL_FILES): eco-sources ;

# Synthesis of the patched top, with the same script and settings as the top
synth-eco: $(ECO)/synth/kasama_gmt.v

$(ECO)/synth/inputs.sha: $(ECO_RTL_FILES) constraints/kasama_gmt.func.sdc tools/synth.tcl flow/flow.mk
	$(stamp)

$(ECO)/synth/kasama_gmt.v: $(ECO)/synth/inputs.sha $(SRAM_VIEWS)
	$(synth_env) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_TOP=kasama_gmt SYNTH_BLACKBOX=iso_partition \
	SYNTH_KEEP_HIERARCHY="merge_rank merge_place" SYNTH_SDC=constraints/kasama_gmt.func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO)/synth/reports $(call run_synthesis,$(ECO)/synth/synth.log)

# Layout of the ECO on the routed top, which stays as its own stages wrote it
.PHONY: eco-patch eco-layout final-eco

eco_env = $(subst WORK=$(TOP)/layout,WORK=$(ECO)/layout,$(top_env))

eco-patch: $(ECO)/layout/patch.tcl

$(ECO)/layout/patch.tcl: $(TOP)/layout/final.v $(ECO)/synth/kasama_gmt.v eco/points.txt scripts/eco_netlist.py \
		$(CELL_LEF) $(SRAM_VIEWS) $(PART_VIEWS)/iso_partition.lef
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --routed $(TOP)/layout/final.v --patched $(ECO)/synth/kasama_gmt.v --points eco/points.txt \
		--lef $(CELL_LEF) --lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/iso_partition.lef --tcl $@

# The stage reads the routed database through a link, so that nothing writes to it
$(ECO)/layout/0_routed.odb: $(TOP)/layout/final.odb
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

eco-layout: $(ECO)/layout/7_eco.odb

$(ECO)/layout/7_eco.odb: $(ECO)/layout/0_routed.odb $(ECO)/layout/patch.tcl flow/eco_functional.tcl $(top_common)
	$(eco_env) ECO_PATCH=$(ECO)/layout/patch.tcl $(call run_layout,flow/eco_functional.tcl,$(@D)/7_eco.log)
	@grep -qx "violations 0" $(@D)/reports/eco_status.txt && grep -qx "antennas 0" $(@D)/reports/eco_status.txt \
		|| { rm -f $@; echo "eco: the ECO's route is not clean, see $(@D)/reports/eco_status.txt"; exit 1; }

ECO_FINAL := $(foreach file,def v sdc slow.spef typical.spef fast.spef,$(ECO)/layout/final.$(file))
$(ECO_FINAL): $(ECO)/layout/final.odb ;

final-eco: $(ECO)/layout/final.gds

$(ECO)/layout/final.odb: $(ECO)/layout/7_eco.odb flow/finish.tcl $(top_common)
	$(eco_env) FINISH_START=7_eco $(call run_layout,flow/finish.tcl,$(@D)/8_final.log)

$(ECO)/layout/final.gds: $(ECO)/layout/final.def $(PART)/layout/final.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --gds $@ --lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/iso_partition.lef \
		--cell-gds $(SRAM_GDS) --cell-gds $(PART)/layout/final.gds 2>&1 | tee $(@D)/9_gds.log

# Checks of the ECO's top: the netlist simulations, the clock targets and flat timing, with the routed partition
# The target sessions find each level under one folder, so the ECO's top stands there as kasama_gmt.
ECO_TARGET_FLOW := build/eco/flow

.PHONY: eco-target-flow scan-eco reset-x-eco clock-targets-eco flat-timing-eco check-floorplan-eco eco-compare

eco-target-flow:
	@mkdir -p $(ECO_TARGET_FLOW)
	@ln -sfn $(abspath $(ECO)) $(ECO_TARGET_FLOW)/kasama_gmt
	@ln -sfn $(abspath $(PART)) $(ECO_TARGET_FLOW)/iso_partition
	@ln -sfn $(abspath $(VIEWS)) $(ECO_TARGET_FLOW)/views

scan-eco: $(ECO_FINAL)
	$(MAKE) scan-top TOP_NETLIST=$(ECO)/layout/final.v TOP_CHECKS=$(ECO)

reset-x-eco: $(ECO_FINAL)
	$(MAKE) reset-x-top TOP_NETLIST=$(ECO)/layout/final.v TOP_CHECKS=$(ECO)

clock-targets-eco: $(ECO_FINAL) eco-target-flow
	$(MAKE) clock-targets TARGET_FLOW=$(ECO_TARGET_FLOW) TARGETS=$(ECO)/targets

flat-timing-eco: $(ECO_FINAL) eco-target-flow
	$(MAKE) flat-timing TARGET_FLOW=$(ECO_TARGET_FLOW) TARGETS=$(ECO)/targets

# Floorplan, scan and spare targets on the ECO's routed top, whose placement is the base's with the new cells
check-floorplan-eco: $(ECO)/layout/final.def
	python3 scripts/check_floorplan.py --level kasama_gmt --def $< --lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/iso_partition.lef

# What the ECO changed in the layout: XOR of the top's GDS against the base per layer, and the H-tree's taps
eco-compare: $(ECO)/layout/final.gds $(TOP)/layout/final.gds $(ECO)/layout/final.slow.spef $(ECO)/layout/final.fast.spef
	@mkdir -p $(ECO)/compare
	python3 scripts/gds_xor.py --before $(TOP)/layout/final.gds --after $(ECO)/layout/final.gds \
		--skip-cell iso_partition --skip-cell $(SRAM) --report $(ECO)/compare/gds_xor.txt
	$(eco_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(ECO)/compare $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.slow.log)
	$(eco_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(ECO)/compare $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.fast.log)
	$(top_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(ECO)/compare/before $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.before.slow.log)
	$(top_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(ECO)/compare/before $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.before.fast.log)

.PHONY: clean-eco
clean-flow: clean-eco
clean-eco:
	rm -rf $(ECO) build/eco

# Picture of the ECO on the routed top: the cells that it added and the wires of their nets
.PHONY: pictures-eco
pictures-eco: $(ECO)/layout/final.def $(TOP)/layout/final.def | $(CELL_LEF) $(VIEWS)/$(SRAM).lef
	python3 scripts/eco_picture.py --before $(TOP)/layout/final.def --after $(ECO)/layout/final.def \
		$(picture_lefs) --png $(PICTURES)/top_eco.png

# Metal-only trial on the routed top of 1.2: a map-miss flag in the output word, made from spare cells alone
# The trial takes the routed levels that stand in TRIAL_FROM and never builds them, so it runs on the main flow's
# folders as they are. Its layout, GDS and checks stay in a folder of their own, and sign-off's frozen check
# compares them with TRIAL_FROM's routed top.
TRIAL_FROM ?= $(FLOW)
TRIAL := $(FLOW)/kasama_gmt_trial
TRIAL_START := $(TRIAL)/start
TRIAL_SOURCES := build/trial/src
TRIAL_PATCHES := eco/trial/rtl.patch eco/trial/tb.patch
TRIAL_RTL_FILES := $(addprefix $(TRIAL_SOURCES)/,rtl/kasama_pkg.sv $(filter-out rtl/kasama_pkg.sv,$(sort $(wildcard rtl/*.sv))))
TRIAL_INPUTS := kasama_gmt/layout/final.odb kasama_gmt/layout/final.def kasama_gmt/layout/final.v kasama_gmt/layout/final.gds \
	iso_partition/layout/final.gds iso_partition/views/iso_partition.lef \
	$(foreach corner,slow typical fast,iso_partition/views/iso_partition.$(corner).lib) \
	views/$(SRAM).lef views/$(SRAM).lib views/sky130_fd_sc_hd.lef

.PHONY: trial-sources trial-start trial-metal trial-layout check-trial-layers check-trial-layers-fault

# Copy the sources of 1.2 and apply the trial's patches to the copy
trial-sources:
	@rm -rf build/trial/new
	@mkdir -p build/trial/new $(TRIAL_SOURCES)
	@cp -r rtl tb build/trial/new/
	@for patch in $(TRIAL_PATCHES); do \
		patch -p1 -s -d build/trial/new --no-backup-if-mismatch < $$patch || { echo "trial: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete build/trial/new/ $(TRIAL_SOURCES)/
	@rm -rf build/trial/new
	@echo "trial: $(words $(TRIAL_PATCHES)) patches applied in $(TRIAL_SOURCES)"

$(TRIAL_RTL_FILES): trial-sources ;

# Copy the routed levels and views, each only when its content changed
trial-start:
	@for file in $(TRIAL_INPUTS); do \
		test -f $(TRIAL_FROM)/$$file || { echo "trial: no $(TRIAL_FROM)/$$file, the trial needs the routed top"; exit 1; }; \
		mkdir -p $(TRIAL_START)/$$(dirname $$file); \
		cmp -s $(TRIAL_FROM)/$$file $(TRIAL_START)/$$file || cp -p $(TRIAL_FROM)/$$file $(TRIAL_START)/$$file; \
	done
	@cd $(TRIAL_START) && sha256sum $(TRIAL_INPUTS) > inputs.sha.new && \
		if cmp -s inputs.sha.new inputs.sha; then rm inputs.sha.new; else mv inputs.sha.new inputs.sha; echo "trial: new start from $(TRIAL_FROM)"; fi

$(TRIAL_START)/inputs.sha: trial-start ;

# Synthesis of the patched RTL, which sign-off's equivalence compares with the trial's final netlist
$(TRIAL)/synth/inputs.sha: $(TRIAL_RTL_FILES) constraints/kasama_gmt.func.sdc tools/synth.tcl flow/flow.mk
	$(stamp)

$(TRIAL)/synth/kasama_gmt.v: $(TRIAL)/synth/inputs.sha $(TRIAL_START)/inputs.sha
	$(synth_env) SYNTH_FILES="$(TRIAL_RTL_FILES)" SYNTH_TOP=kasama_gmt SYNTH_BLACKBOX=iso_partition \
	SYNTH_LIBS="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(TRIAL_START)/views/$(SRAM).lib" \
	SYNTH_KEEP_HIERARCHY="merge_rank merge_place" SYNTH_SDC=constraints/kasama_gmt.func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TRIAL)/synth/reports $(call run_synthesis,$(TRIAL)/synth/synth.log)

# The same synthesis with the spares' gates alone, from which the patch is taken
# Every combinational cell but the spare kinds is barred; registers keep their usual cells, and the mapper refuses
# a new one that no spare flip-flop can stand for.
SPARE_GATES := nand2_1 nor2_1 inv_2 mux2_1 xor2_1 a21o_1 o21a_1 buf_4 buf_8 dlygate4sd3_1 conb_1
TRIAL_BARRED = $(shell sed -n 's/^ *cell *( *"\(sky130_fd_sc_hd__[a-z0-9_]*\)" *).*/\1/p' $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	| grep -v -E '__($(subst $() ,|,$(SPARE_GATES)))$$' | grep -v -E '__(df|dl[a-xz]|sdlclkp)')

$(TRIAL)/synth_spares/kasama_gmt.v: $(TRIAL)/synth/inputs.sha $(TRIAL_START)/inputs.sha
	@mkdir -p $(@D)
	$(synth_env) SYNTH_FILES="$(TRIAL_RTL_FILES)" SYNTH_TOP=kasama_gmt SYNTH_BLACKBOX=iso_partition \
	SYNTH_LIBS="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(TRIAL_START)/views/$(SRAM).lib" \
	SYNTH_DONT_USE="$(TRIAL_BARRED) sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*" \
	SYNTH_KEEP_HIERARCHY="merge_rank merge_place" SYNTH_SDC=constraints/kasama_gmt.func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TRIAL)/synth_spares/reports $(call run_synthesis,$(TRIAL)/synth_spares/synth.log)

# Patch: the logic of the spare synthesis that differs from the routed top, mapped onto free spares near its pins
TRIAL_LEFS := --lef $(TRIAL_START)/views/sky130_fd_sc_hd.lef --lef $(TRIAL_START)/views/$(SRAM).lef \
	--lef $(TRIAL_START)/iso_partition/views/iso_partition.lef

$(TRIAL)/layout/patch.json: $(TRIAL)/synth_spares/kasama_gmt.v $(TRIAL_START)/inputs.sha eco/trial/points.txt scripts/eco_netlist.py
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --routed $(TRIAL_START)/kasama_gmt/layout/final.v --patched $< \
		--points eco/trial/points.txt $(TRIAL_LEFS) --json $@

$(TRIAL)/layout/patch.tcl: $(TRIAL)/layout/patch.json scripts/spare_map.py
	@mkdir -p $(@D)/reports
	python3 scripts/spare_map.py --patch $< --def $(TRIAL_START)/kasama_gmt/layout/final.def $(TRIAL_LEFS) \
		--tcl $@ --report $(@D)/reports/spare_map.txt

# Metal-only stage on the copy of the routed top, then its final database, parasitics and GDS
trial_env = LEVEL=kasama_gmt WORK=$(TRIAL)/layout SDC=constraints/kasama_gmt.func.sdc TEST_PINS_FREE=1 \
	LAYOUT_HOOK=$(LAYOUT_HOOK) METAL_ECO_HOOK=$(METAL_ECO_HOOK) CELL_LEF=$(TRIAL_START)/views/sky130_fd_sc_hd.lef \
	MACRO_LEFS="$(TRIAL_START)/views/$(SRAM).lef $(TRIAL_START)/iso_partition/views/iso_partition.lef" \
	MACRO_LIBS_SLOW="$(TRIAL_START)/views/$(SRAM).lib $(TRIAL_START)/iso_partition/views/iso_partition.slow.lib" \
	MACRO_LIBS_TYPICAL="$(TRIAL_START)/views/$(SRAM).lib $(TRIAL_START)/iso_partition/views/iso_partition.typical.lib" \
	MACRO_LIBS_FAST="$(TRIAL_START)/views/$(SRAM).lib $(TRIAL_START)/iso_partition/views/iso_partition.fast.lib"

trial-layout: $(TRIAL)/layout/final.gds

$(TRIAL)/layout/0_routed.odb: $(TRIAL_START)/inputs.sha
	@mkdir -p $(@D)
	ln -sfn $(abspath $(TRIAL_START)/kasama_gmt/layout/final.odb) $@

$(TRIAL)/layout/7_eco.odb: $(TRIAL)/layout/0_routed.odb $(TRIAL)/layout/patch.tcl flow/eco_metal.tcl $(METAL_ECO_HOOK) \
		$(top_common)
	$(trial_env) ECO_PATCH=$(TRIAL)/layout/patch.tcl $(call run_layout,flow/eco_metal.tcl,$(@D)/7_eco.log)
	@grep -qx "violations 0" $(@D)/reports/eco_status.txt && grep -qx "antennas 0" $(@D)/reports/eco_status.txt \
		&& grep -qx "cells_changed 0" $(@D)/reports/eco_status.txt \
		|| { rm -f $@; echo "trial: the metal-only stage is not clean, see $(@D)/reports/eco_status.txt"; exit 1; }

TRIAL_FINAL := $(foreach file,def v sdc slow.spef typical.spef fast.spef,$(TRIAL)/layout/final.$(file))
$(TRIAL_FINAL): $(TRIAL)/layout/final.odb ;

$(TRIAL)/layout/final.odb: $(TRIAL)/layout/7_eco.odb flow/finish.tcl $(top_common)
	$(trial_env) FINISH_START=7_eco $(call run_layout,flow/finish.tcl,$(@D)/8_final.log)

$(TRIAL)/layout/final.gds: $(TRIAL)/layout/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --gds $@ --lef $(TRIAL_START)/views/$(SRAM).lef \
		--lef $(TRIAL_START)/iso_partition/views/iso_partition.lef \
		--cell-gds $(SRAM_GDS) --cell-gds $(TRIAL_START)/iso_partition/layout/final.gds 2>&1 | tee $(@D)/9_gds.log

# XOR of the trial's GDS against the routed top's, which may differ on the contact, metal and via layers alone
$(TRIAL)/compare/gds_xor.txt: $(TRIAL)/layout/final.gds scripts/gds_xor.py
	@mkdir -p $(@D)
	python3 scripts/gds_xor.py --before $(TRIAL_START)/kasama_gmt/layout/final.gds --after $< \
		--skip-cell iso_partition --skip-cell $(SRAM) --report $@

check-trial-layers: $(TRIAL)/compare/gds_xor.txt scripts/check_xor_layers.py
	python3 scripts/check_xor_layers.py --report $<

# The layer check on the XOR report of release 1.1, whose ECO changed base layers, must fail at exactly those
check-trial-layers-fault: scripts/check_xor_layers.py eco/trial/tests/gds_xor_release_1.1.txt eco/trial/tests/gds_xor_release_1.1.expected
	@mkdir -p $(TRIAL)
	@if python3 scripts/check_xor_layers.py --report eco/trial/tests/gds_xor_release_1.1.txt > $(TRIAL)/layers_fault.txt; then \
		echo "trial layers fault: FAIL, the check passed on the XOR of release 1.1"; exit 1; fi
	@grep '^outside: ' $(TRIAL)/layers_fault.txt | diff - eco/trial/tests/gds_xor_release_1.1.expected \
		|| { echo "trial layers fault: FAIL, the check failed on other layers than expected"; exit 1; }
	@echo "trial layers fault: PASS, the check failed at the $$(wc -l < eco/trial/tests/gds_xor_release_1.1.expected) base layers of release 1.1"

# The trial and its checks: the layout, the layer check and its fault run, and sign-off's frozen, equiv and slack
TRIAL_SIGNOFF := build/signoff/trial

trial-metal:
	$(MAKE) trial-layout $(TRIAL)/synth/kasama_gmt.v
	$(MAKE) check-trial-layers
	$(MAKE) check-trial-layers-fault
	signoff run signoff/kasama_gmt_trial.toml -D start=$(TRIAL_FROM)/kasama_gmt/layout --only frozen,equiv,slack --out $(TRIAL_SIGNOFF)

.PHONY: clean-trial
clean-trial:
	rm -rf $(TRIAL) build/trial $(TRIAL_SIGNOFF)
