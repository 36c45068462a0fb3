# Release 1.1: the port enable register, as a functional ECO on the routed top of 1.0
# The RTL and testbench of 1.0 stay as they are. The patches in eco/ apply to a copy in build/eco/src, which is
# synced by content, so that an unchanged patch leaves the later stages alone.

ECO_SOURCES := build/eco/src
ECO := $(FLOW)/kasama_gmt_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The patched RTL: every file of 1.0 and the files that the patches add, the package first
ECO_NEW_RTL := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)
ECO_RTL_FILES := $(addprefix $(ECO_SOURCES)/,rtl/kasama_pkg.sv \
	$(filter-out rtl/kasama_pkg.sv,$(sort $(wildcard rtl/*.sv) $(ECO_NEW_RTL))))

.PHONY: eco-sources synth-eco

# Copy the sources of 1.0 and apply every patch to the copy
eco-sources:
	@rm -rf build/eco/new
	@mkdir -p build/eco/new $(ECO_SOURCES)
	@cp -r rtl tb build/eco/new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d build/eco/new --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete build/eco/new/ $(ECO_SOURCES)/
	@rm -rf build/eco/new
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCES)"

$(ECO_RTL_FILES): eco-sources ;

# Synthesis of the patched top, with the same script and settings as the top of 1.0
synth-eco: $(ECO)/synth/kasama_gmt.v

$(ECO)/synth/inputs.sha: $(ECO_RTL_FILES) constraints/kasama_gmt.func.sdc tools/synth.tcl flow/flow.mk
	$(stamp)

$(ECO)/synth/kasama_gmt.v: $(ECO)/synth/inputs.sha $(SRAM_VIEWS)
	$(synth_env) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_TOP=kasama_gmt SYNTH_BLACKBOX=iso_partition \
	SYNTH_KEEP_HIERARCHY="merge_rank merge_place" SYNTH_SDC=constraints/kasama_gmt.func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO)/synth/reports $(call run_synthesis,$(ECO)/synth/synth.log)

# Layout of the ECO on the routed top of 1.0, which stays as its own stages wrote it
.PHONY: eco-patch eco-layout final-eco

eco_env = $(subst WORK=$(TOP)/layout,WORK=$(ECO)/layout,$(top_env))

eco-patch: $(ECO)/layout/patch.tcl

$(ECO)/layout/patch.tcl: $(TOP)/layout/final.v $(ECO)/synth/kasama_gmt.v eco/points.txt scripts/eco_netlist.py \
		$(CELL_LEF) $(SRAM_VIEWS) $(PART_VIEWS)/iso_partition.lef
	@mkdir -p $(@D)
	python3 scripts/eco_netlist.py --routed $(TOP)/layout/final.v --patched $(ECO)/synth/kasama_gmt.v --points eco/points.txt \
		--lef $(CELL_LEF) --lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/iso_partition.lef --tcl $@

# The stage reads the routed database of 1.0 through a link, so that nothing writes to it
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

# The ECO with a deliberate fault on top, built by the same rules in folders of its own
# It serves only to see the check against 1.0 fail, and is never laid out.
ECO_FAULT := $(FLOW)/kasama_gmt_eco_fault
ECO_FAULT_PATCH := eco/tests/wrong_read_data.patch

.PHONY: synth-eco-fault

synth-eco-fault:
	$(MAKE) synth-eco ECO_SOURCES=build/eco_fault/src ECO=$(ECO_FAULT) ECO_PATCHES="$(ECO_PATCHES) $(ECO_FAULT_PATCH)"

# Checks of the ECO's top: the netlist simulations, the clock targets and flat timing, with the partition of 1.0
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

# Floorplan and scan targets on the ECO's routed top, whose placement is that of 1.0 with the new cells
check-floorplan-eco: $(ECO)/layout/final.def
	python3 scripts/check_floorplan.py --level kasama_gmt --def $< --lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/iso_partition.lef

# What the ECO changed in the layout: XOR of the top's GDS against 1.0 per layer, and the H-tree's taps
eco-compare: $(ECO)/layout/final.gds $(TOP)/layout/final.gds $(ECO)/layout/final.slow.spef $(ECO)/layout/final.fast.spef
	@mkdir -p $(ECO)/compare
	python3 scripts/gds_xor.py --before $(TOP)/layout/final.gds --after $(ECO)/layout/final.gds \
		--skip-cell iso_partition --skip-cell $(SRAM) --report $(ECO)/compare/gds_xor.txt
	$(eco_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(ECO)/compare $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.slow.log)
	$(eco_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(ECO)/compare $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.fast.log)
	$(top_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(ECO)/compare/before $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.before.slow.log)
	$(top_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(ECO)/compare/before $(call run_layout,flow/tap_report.tcl,$(ECO)/compare/taps.before.fast.log)

# The ECO's layout and checks in continuous integration: the routed top's counts, equivalence with the patched
# RTL and with 1.0 at the listed points, and the netlist simulations
.PHONY: ci-eco

ci-eco:
	$(MAKE) final-eco
	python3 scripts/check_routed.py --level kasama_gmt --checks $(ECO)/layout/reports/final_checks.txt
	$(MAKE) equiv-eco
	$(MAKE) equiv-eco-diff equiv-eco-diff-shift equiv-eco-diff-shift-fault
	$(MAKE) scan-eco reset-x-eco

# Hand-off of release 1.1: the ECO's top with the partition of 1.0, in a folder of its own with its manifest
# The partition's files are the same as in the hand-off of 1.0, and so are their sums.
HANDOFF_ECO := build/handoff-1.1
ECO_VIEWS := $(ECO)/views
ECO_HANDOFF_WORK := $(ECO)/handoff

HANDOFF_ECO_TOP := $(foreach file,gds v slow.spef typical.spef fast.spef,$(HANDOFF_ECO)/kasama_gmt.$(file))
HANDOFF_ECO_TOP_LIBS := $(foreach corner,slow typical fast,$(HANDOFF_ECO)/kasama_gmt.$(corner).lib)
HANDOFF_ECO_PART := $(foreach file,slow.lib typical.lib fast.lib v slow.spef typical.spef fast.spef,$(HANDOFF_ECO)/iso_partition.$(file))
HANDOFF_ECO_SDC := $(foreach level,kasama_gmt iso_partition,$(foreach mode,func shift,$(HANDOFF_ECO)/$(level).$(mode).sdc))
HANDOFF_ECO_FILES := $(HANDOFF_ECO_TOP) $(HANDOFF_ECO)/kasama_gmt.lef $(HANDOFF_ECO_TOP_LIBS) $(HANDOFF_ECO)/iso_partition.lef \
	$(HANDOFF_ECO_PART) $(HANDOFF_ECO_SDC) $(HANDOFF_ECO)/iso_partition.budgets.txt $(HANDOFF_ECO)/kasama_gmt.pins.txt \
	$(HANDOFF_ECO)/cts_top.tcl $(HANDOFF_ECO)/kasama_gmt.tap_arrivals.txt $(HANDOFF_ECO)/kasama_gmt.flat_timing.txt

.PHONY: handoff-eco

handoff: handoff-eco
handoff-eco: $(HANDOFF_ECO)/MANIFEST

# Abstract and timing views of the ECO's top, one corner a session
$(ECO_VIEWS)/kasama_gmt.lef: $(ECO_VIEWS)/kasama_gmt.slow.lib ;

$(ECO_VIEWS)/kasama_gmt.%.lib: $(ECO)/layout/final.odb flow/views.tcl $(PART_LIBS) $(top_common)
	@mkdir -p $(@D)
	$(eco_env) VIEWS_WITHOUT_DRIVERS=1 CORNER=$* OUT=$(ECO_VIEWS) $(call run_layout,flow/views.tcl,$(ECO_VIEWS)/$*.log)

$(HANDOFF_ECO_TOP): $(HANDOFF_ECO)/kasama_gmt.%: $(ECO)/layout/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO_TOP_LIBS): $(HANDOFF_ECO)/%: $(ECO_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO_PART): $(HANDOFF_ECO)/%: $(PART_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO)/kasama_gmt.lef: $(ECO_VIEWS)/kasama_gmt.lef $(ECO)/layout/final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py --lef $< --def $(ECO)/layout/final.def --layers met1,met2,met3,met4,met5
	cp $< $@

$(HANDOFF_ECO)/iso_partition.lef: $(HANDOFF)/iso_partition.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_ECO)/iso_partition.func.sdc $(HANDOFF_ECO)/iso_partition.shift.sdc $(HANDOFF_ECO)/iso_partition.budgets.txt \
		$(HANDOFF_ECO)/cts_top.tcl: $(HANDOFF_ECO)/%: $(HANDOFF)/%
	@mkdir -p $(@D)
	cp $< $@

# Constraints of the ECO's top in plain numbers, read back with the hand-off netlist
$(HANDOFF_ECO)/kasama_gmt.%.sdc: constraints/kasama_gmt.%.sdc $(ECO)/layout/final.odb $(ECO)/layout/final.slow.spef \
		$(ECO)/layout/final.fast.spef $(PART_LIBS) $(HANDOFF_ECO)/kasama_gmt.v $(HANDOFF_ECO)/iso_partition.lef \
		$(HANDOFF_ECO)/iso_partition.slow.lib flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(top_common)
	@mkdir -p $(@D) $(ECO_HANDOFF_WORK)
	$(eco_env) SDC=$< MODE=$* OUT=$(HANDOFF_ECO) env -u TEST_PINS_FREE -u VIEWS_WITHOUT_DRIVERS \
		$(call run_layout,flow/handoff_sdc.tcl,$(ECO_HANDOFF_WORK)/kasama_gmt.$*.sdc.log)
	LEVEL=kasama_gmt HANDOFF_SDC=$@ NETLIST=$(HANDOFF_ECO)/kasama_gmt.v \
		LEFS="$(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_LEF) $(VIEWS)/$(SRAM).lef $(HANDOFF_ECO)/iso_partition.lef" \
		LIBERTY="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM).lib $(HANDOFF_ECO)/iso_partition.slow.lib" \
		$(call run_layout,scripts/check_handoff_sdc.tcl,$(ECO_HANDOFF_WORK)/kasama_gmt.$*.check.log) || { rm -f $@; exit 1; }

$(HANDOFF_ECO)/kasama_gmt.pins.txt: $(ECO)/layout/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@

$(HANDOFF_ECO)/kasama_gmt.tap_arrivals.txt: $(ECO)/layout/final.odb $(ECO)/layout/final.slow.spef $(ECO)/layout/final.fast.spef \
		$(PART_LIBS) flow/tap_report.tcl $(top_common)
	@mkdir -p $(@D) $(ECO_HANDOFF_WORK)
	$(eco_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(ECO_HANDOFF_WORK) $(call run_layout,flow/tap_report.tcl,$(ECO_HANDOFF_WORK)/taps.slow.log)
	$(eco_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(ECO_HANDOFF_WORK) $(call run_layout,flow/tap_report.tcl,$(ECO_HANDOFF_WORK)/taps.fast.log)
	cat $(ECO_HANDOFF_WORK)/kasama_gmt.tap_arrivals.slow.txt $(ECO_HANDOFF_WORK)/kasama_gmt.tap_arrivals.fast.txt > $@

# Flat timing of the ECO's top with the partition; a miss stays in the excerpt, a session that measured nothing stops
ECO_FLAT_TIMING_REPORT = $(ECO)/targets/kasama_gmt.flat-timing.txt
$(HANDOFF_ECO)/kasama_gmt.flat_timing.txt: $(ECO)/layout/final.v $(PART)/layout/final.v $(SRAM_VIEWS) scripts/flat_timing.tcl \
		scripts/check_targets.py $(foreach corner,slow fast,$(ECO)/layout/final.$(corner).spef $(PART)/layout/final.$(corner).spef)
	@mkdir -p $(@D)
	rm -f $(ECO_FLAT_TIMING_REPORT)
	$(MAKE) flat-timing-eco || echo "handoff: flat timing misses its targets, as the excerpt shows"
	@grep -q '^Result: ' $(ECO_FLAT_TIMING_REPORT) && ! grep -q 'not measured' $(ECO_FLAT_TIMING_REPORT) \
		|| { echo "handoff: flat timing did not measure every session, see $(ECO_FLAT_TIMING_REPORT)"; exit 1; }
	awk '!done { print } /^-+( +-+)*$$/ && ++rules == 3 { done = 1 } /^(Misses|Result):/ && !tail { print ""; tail = 1 } tail { print }' \
		$(ECO_FLAT_TIMING_REPORT) > $@

$(HANDOFF_ECO)/MANIFEST: $(HANDOFF_ECO_FILES)
	@commit=$$(git describe --always --dirty); cd $(HANDOFF_ECO) && { \
		echo "Kasama-GMT release 1.1 hand-off, written by make handoff in a checkout of $$commit"; \
		for file in $(notdir $(HANDOFF_ECO_FILES)); do \
			printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
		done; } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(words $(HANDOFF_ECO_FILES)) files in $(HANDOFF_ECO), listed in $@"

.PHONY: clean-eco
clean-flow: clean-eco
clean-eco:
	rm -rf $(ECO) $(ECO_FAULT) build/eco build/eco_fault $(HANDOFF_ECO)

# Picture of the ECO on the routed top: the cells that it added and the wires of their nets
.PHONY: pictures-eco
pictures-eco: $(ECO)/layout/final.def $(TOP)/layout/final.def | $(CELL_LEF) $(VIEWS)/$(SRAM).lef
	python3 scripts/eco_picture.py --before $(TOP)/layout/final.def --after $(ECO)/layout/final.def \
		$(picture_lefs) --png $(PICTURES)/top_eco_1.1.png
