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
