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
