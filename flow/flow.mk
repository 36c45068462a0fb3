# Synthesis and layout of the partition and the top

FLOW := build/flow
VIEWS := $(FLOW)/views
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(VIEWS)/$(SRAM).lib $(VIEWS)/$(SRAM).lef

# The package first, then the modules
RTL_FILES ?= $(RTL_DIR)/kasama_pkg.sv $(patsubst rtl/%.sv,$(RTL_DIR)/%$(SUFFIX).sv,$(filter-out rtl/kasama_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# The partition's own modules, so that a change at the top leaves the partition's layout alone
PART_MODULES := clock_gate part_regs muon_input extrapolator origin_decode need_decoder ring_link cancel_unit iso_lane \
	local_sort iso_partition
PART_RTL_FILES ?= $(RTL_DIR)/kasama_pkg.sv $(foreach module,$(PART_MODULES),$(RTL_DIR)/$(module)$(SUFFIX).sv)

# The derivative's sources are derived at every run, and keep their dates when their content stays
ifeq ($(DESIGN),l2)
$(sort $(RTL_FILES) $(PART_RTL_FILES)): l2-sources ;
endif

PART := $(FLOW)/$(PART_CELL)
TOP := $(FLOW)/$(TOP_CELL)
PART_VIEWS := $(PART)/views

.PHONY: synth-part synth-top floorplan-part place-part cts-part route-part final-part layout-part views-part
.PHONY: floorplan-top place-top groute-top cts-top route-top eco-top final-top layout-top
.PHONY: check-floorplan early-part early-top check-routed ci-flow clean-flow

# Run-time views of the SRAM
$(SRAM_VIEWS) &: scripts/sram_views.py
	python3 scripts/sram_views.py $(VIEWS)

# Run-time view of the standard cells, with the diode's antenna figures as sign-off reads them
CELL_LEF := $(VIEWS)/sky130_fd_sc_hd.lef
$(CELL_LEF): scripts/cell_views.py
	python3 scripts/cell_views.py $(VIEWS)

# Content stamps, so that a level is built again only when its inputs change in content
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $^ > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

# Synthesis
synth_env = SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC_DIR=/opt/signoff SYNTH_TECH_LEF=$(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef \
	SYNTH_DONT_USE="sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*" \
	SYNTH_LIBS="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS)/$(SRAM).lib" SYNTH_EFFORT=high TEST_PINS_FREE=1

synth-part: $(PART)/synth/$(PART_CELL).v
synth-top: $(TOP)/synth/$(TOP_CELL).v

$(PART)/synth/inputs.sha: $(PART_RTL_FILES) constraints/iso_partition.func.sdc tools/synth.tcl flow/flow.mk
	$(stamp)

$(PART)/synth/$(PART_CELL).v: $(PART)/synth/inputs.sha $(SRAM_VIEWS)
	$(synth_env) SYNTH_FILES="$(PART_RTL_FILES)" SYNTH_TOP=$(PART_CELL) SYNTH_SDC=constraints/iso_partition.func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(PART)/synth/reports $(call run_synthesis,$(PART)/synth/synth.log)

$(TOP)/synth/inputs.sha: $(RTL_FILES) constraints/kasama_gmt.func.sdc tools/synth.tcl flow/flow.mk
	$(stamp)

$(TOP)/synth/$(TOP_CELL).v: $(TOP)/synth/inputs.sha $(SRAM_VIEWS)
	$(synth_env) SYNTH_TOP=$(TOP_CELL) SYNTH_BLACKBOX=$(PART_CELL) SYNTH_KEEP_HIERARCHY="merge_rank$(SUFFIX) merge_place$(SUFFIX)" SYNTH_SDC=constraints/kasama_gmt.func.sdc \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP)/synth/reports $(call run_synthesis,$(TOP)/synth/synth.log)

# Content stamps of the netlists, so that a synthesis that writes the same netlist leaves the layout alone
$(PART)/synth/netlist.sha: $(PART)/synth/$(PART_CELL).v
	$(stamp)

$(TOP)/synth/netlist.sha: $(TOP)/synth/$(TOP_CELL).v
	$(stamp)

# Layout stages of the partition
part_env = $(LAYOUT_SIZES) LEVEL=$(PART_CELL) WORK=$(PART)/layout NETLIST=$(PART)/synth/$(PART_CELL).v \
	SDC=constraints/iso_partition.func.sdc TEST_PINS_FREE=1 LAYOUT_HOOK=$(LAYOUT_HOOK) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="" MACRO_LIBS_SLOW="" MACRO_LIBS_TYPICAL="" MACRO_LIBS_FAST=""
part_common := flow/setup.tcl $(LAYOUT_HOOK) constraints/iso_partition.func.sdc

floorplan-part: $(PART)/layout/1_floorplan.odb
place-part: $(PART)/layout/5_detail.odb

# The layout sizes of the design, by content
$(FLOW)/%/layout/sizes.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(LAYOUT_SIZES)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: layout sizes of $* changed"; fi

.PHONY: FORCE
FORCE:

$(PART)/layout/1_floorplan.odb: $(PART)/synth/netlist.sha $(PART)/layout/sizes.txt $(CELL_LEF) flow/floorplan_partition.tcl \
		flow/pins.tcl $(part_common)
	@mkdir -p $(@D)
	$(part_env) $(call run_layout,flow/floorplan_partition.tcl,$(@D)/1_floorplan.log)

$(PART)/layout/2_power.odb: $(PART)/layout/1_floorplan.odb flow/power_partition.tcl $(part_common)
	$(part_env) $(call run_layout,flow/power_partition.tcl,$(@D)/2_power.log)

$(PART)/layout/3_scan.odb: $(PART)/layout/2_power.odb flow/scan_swap.tcl $(part_common)
	$(part_env) $(call run_layout,flow/scan_swap.tcl,$(@D)/3_scan.log)

$(PART)/layout/4_place.odb: $(PART)/layout/3_scan.odb flow/place.tcl flow/spares.tcl scripts/spare_plan.py flow/scan_stitch.tcl \
		$(part_common)
	$(part_env) $(call run_layout,flow/place.tcl,$(@D)/4_place.log)

$(PART)/layout/5_detail.odb: $(PART)/layout/4_place.odb flow/detail_partition.tcl flow/port_buffers.tcl \
		flow/port_diodes.tcl $(part_common)
	$(part_env) $(call run_layout,flow/detail_partition.tcl,$(@D)/5_detail.log)

cts-part: $(PART)/layout/6_cts.odb
route-part: $(PART)/layout/7_route.odb
final-part: $(PART)/layout/final.gds
layout-part: final-part

$(PART)/layout/6_cts.odb: $(PART)/layout/5_detail.odb flow/cts_partition.tcl $(part_common)
	$(part_env) $(call run_layout,flow/cts_partition.tcl,$(@D)/6_cts.log)

$(PART)/layout/7_route.odb: $(PART)/layout/6_cts.odb flow/route_partition.tcl $(part_common)
	$(part_env) $(call run_layout,flow/route_partition.tcl,$(@D)/7_route.log)

# Final database, netlist, constraints and the parasitics of each corner
# The files that a stage writes beside its database get an empty recipe, so that make reads their new dates
# and builds the GDS and the views from them again.
PART_FINAL := $(foreach file,def v sdc slow.spef typical.spef fast.spef,$(PART)/layout/final.$(file))
$(PART_FINAL): $(PART)/layout/final.odb ;

$(PART)/layout/final.odb: $(PART)/layout/7_route.odb flow/finish.tcl $(part_common)
	$(part_env) $(call run_layout,flow/finish.tcl,$(@D)/8_final.log)

$(PART)/layout/final.gds: $(PART)/layout/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --gds $@ 2>&1 | tee $(@D)/9_gds.log

# Views of the routed partition for the top, the timing views one corner a session, and the abstract's antenna figures
PART_LIBS := $(foreach corner,slow typical fast,$(PART_VIEWS)/$(PART_CELL).$(corner).lib)
PART_HANDOFF := $(foreach file,v sdc slow.spef typical.spef fast.spef gds,$(PART_VIEWS)/$(PART_CELL).$(file))
views-part: $(PART_VIEWS)/$(PART_CELL).lef $(PART_LIBS) $(PART_HANDOFF)
	python3 scripts/check_abstract_antenna.py --lef $(PART_VIEWS)/$(PART_CELL).lef --def $(PART)/layout/final.def --cells $(CELL_LEF)

$(PART_VIEWS)/$(PART_CELL).lef: $(PART_VIEWS)/$(PART_CELL).slow.lib ;

$(PART_VIEWS)/$(PART_CELL).%.lib: $(PART)/layout/final.odb flow/views.tcl $(part_common)
	@mkdir -p $(@D)
	$(part_env) VIEWS_WITHOUT_DRIVERS=1 CORNER=$* OUT=$(PART_VIEWS) $(call run_layout,flow/views.tcl,$(PART_VIEWS)/$*.log)

$(PART_VIEWS)/$(PART_CELL).gds: $(PART)/layout/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(PART_VIEWS)/$(PART_CELL).%: $(PART)/layout/final.%
	@mkdir -p $(@D)
	cp $< $@

# Layout stages of the top, with the partition by its views
top_env = $(LAYOUT_SIZES) LEVEL=$(TOP_CELL) WORK=$(TOP)/layout NETLIST=$(TOP)/synth/$(TOP_CELL).v \
	SDC=constraints/kasama_gmt.func.sdc TEST_PINS_FREE=1 LAYOUT_HOOK=$(LAYOUT_HOOK) CELL_LEF=$(CELL_LEF) \
	MACRO_LEFS="$(VIEWS)/$(SRAM).lef $(PART_VIEWS)/$(PART_CELL).lef" \
	MACRO_LIBS_SLOW="$(VIEWS)/$(SRAM).lib $(PART_VIEWS)/$(PART_CELL).slow.lib" \
	MACRO_LIBS_TYPICAL="$(VIEWS)/$(SRAM).lib $(PART_VIEWS)/$(PART_CELL).typical.lib" \
	MACRO_LIBS_FAST="$(VIEWS)/$(SRAM).lib $(PART_VIEWS)/$(PART_CELL).fast.lib"
top_common := flow/setup.tcl $(LAYOUT_HOOK) constraints/kasama_gmt.func.sdc

floorplan-top: $(TOP)/layout/1_floorplan.odb
place-top: $(TOP)/layout/5_detail.odb

$(TOP)/layout/1_floorplan.odb: $(TOP)/synth/netlist.sha $(TOP)/layout/sizes.txt $(SRAM_VIEWS) $(CELL_LEF) $(PART_VIEWS)/$(PART_CELL).lef $(PART_LIBS) \
		flow/floorplan_top.tcl flow/pins.tcl $(top_common)
	@mkdir -p $(@D)
	$(top_env) $(call run_layout,flow/floorplan_top.tcl,$(@D)/1_floorplan.log)

$(TOP)/layout/2_power.odb: $(TOP)/layout/1_floorplan.odb flow/power_top.tcl $(top_common)
	$(top_env) $(call run_layout,flow/power_top.tcl,$(@D)/2_power.log)

$(TOP)/layout/3_scan.odb: $(TOP)/layout/2_power.odb flow/scan_swap.tcl $(top_common)
	$(top_env) $(call run_layout,flow/scan_swap.tcl,$(@D)/3_scan.log)

$(TOP)/layout/4_place.odb: $(TOP)/layout/3_scan.odb flow/place.tcl flow/regions_top.tcl flow/spares.tcl scripts/spare_plan.py \
		flow/scan_stitch.tcl $(top_common)
	$(top_env) $(call run_layout,flow/place.tcl,$(@D)/4_place.log)

$(TOP)/layout/5_detail.odb: $(TOP)/layout/4_place.odb flow/detail.tcl flow/port_buffers.tcl $(top_common)
	$(top_env) $(call run_layout,flow/detail.tcl,$(@D)/5_detail.log)

groute-top: $(TOP)/layout/6_groute.odb
cts-top: $(TOP)/layout/6_cts.odb

# Clock tree of the placed top, balanced to the partitions' own tree
$(TOP)/layout/6_cts.odb: $(TOP)/layout/5_detail.odb flow/cts_top.tcl $(PART)/layout/reports/clock_latency.txt $(top_common)
	$(top_env) PARTITION_LATENCY=$(PART)/layout/reports/clock_latency.txt $(call run_layout,flow/cts_top.tcl,$(@D)/6_cts.log)

$(PART)/layout/reports/clock_latency.txt: $(PART)/layout/final.odb ;

route-top: $(TOP)/layout/7_route.odb
final-top: $(TOP)/layout/final.gds
layout-top: final-top

# Routing of the top, and an ECO stage on the routed database
# The route stage saves its database with the router's violations. The ECO stage repairs timing, slew and load on
# extracted wires and the antennas, and routes its changes; it fails unless its counts are clean or signoff/pending
# lists them.
$(TOP)/layout/7_route.odb: $(TOP)/layout/6_cts.odb flow/route_top.tcl flow/antenna_check.tcl scripts/check_antennas.tcl \
		$(top_common)
	$(top_env) $(call run_layout,flow/route_top.tcl,$(@D)/7_route.log)
	@echo "flow: the top's route stage left $$(tr '\n' ' ' < $(@D)/reports/route_status.txt)"

eco-top: $(TOP)/layout/7_eco.odb

$(TOP)/layout/7_eco.odb: $(TOP)/layout/7_route.odb flow/eco_top.tcl flow/antenna_check.tcl scripts/check_antennas.tcl \
		flow/extract.tcl scripts/find_holes.py $(PART)/layout/reports/clock_latency.txt $(top_common)
	$(top_env) PARTITION_LATENCY=$(PART)/layout/reports/clock_latency.txt $(call run_layout,flow/eco_top.tcl,$(@D)/7_eco.log)
	@if grep -qx "violations 0" $(@D)/reports/eco_status.txt && grep -qx "antennas 0" $(@D)/reports/eco_status.txt \
		&& grep -qx "holes 0" $(@D)/reports/eco_status.txt; then \
		echo "flow: the top routes clean"; \
	elif grep -q "^flow\.$(TOP_CELL)\.route " signoff/pending; then echo "flow: the top's route has violations, as signoff/pending lists"; \
	else rm -f $@; echo "flow: the top's route has violations"; exit 1; fi

# Antenna check of the routed top by the open layout tool's own check, which sign-off runs, on ANTENNA_DEF
# The route and ECO stages run it too where ANTENNA_SIGNOFF_RULE is set, since the router's check passes some
# macro pins that it fails.
ANTENNA_DEF ?= $(TOP)/layout/final.def
ANTENNA_WORK := $(TOP)/antenna
.PHONY: check-antennas-top
check-antennas-top: $(ANTENNA_DEF) $(SRAM_VIEWS) $(CELL_LEF) $(PART_VIEWS)/$(PART_CELL).lef scripts/check_antennas.tcl
	@mkdir -p $(ANTENNA_WORK)
	ANTENNA_LEFS="$(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_LEF) $(VIEWS)/$(SRAM).lef $(PART_VIEWS)/$(PART_CELL).lef" \
		ANTENNA_DEF=$(ANTENNA_DEF) ANTENNA_REPORT=$(ANTENNA_WORK)/antenna.rpt \
		openroad -no_splash -threads $(TOOL_THREADS) -exit scripts/check_antennas.tcl 2>&1 | tee $(ANTENNA_WORK)/antenna.log
	@grep -qx 'antenna: 0 nets over the ratio, report .*' $(ANTENNA_WORK)/antenna.log \
		|| { echo "antenna: FAIL, $(ANTENNA_DEF) has nets over the ratio or was not checked"; exit 1; }
	@echo "antenna: PASS, $(ANTENNA_DEF)"

TOP_FINAL := $(foreach file,def v sdc slow.spef typical.spef fast.spef,$(TOP)/layout/final.$(file))
$(TOP_FINAL): $(TOP)/layout/final.odb ;

$(TOP)/layout/final.odb: $(TOP)/layout/7_eco.odb flow/finish.tcl flow/extract.tcl $(top_common)
	$(top_env) FINISH_START=7_eco $(call run_layout,flow/finish.tcl,$(@D)/8_final.log)

# GDS of the top with the SRAMs' and the partition's layouts
SRAM_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds
$(TOP)/layout/final.gds: $(TOP)/layout/final.def $(PART)/layout/final.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --gds $@ --lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/$(PART_CELL).lef \
		--cell-gds $(SRAM_GDS) --cell-gds $(PART)/layout/final.gds 2>&1 | tee $(@D)/9_gds.log

# Global route of the placed top, its congestion report and map
# The map is drawn even where the route overflows. The stage then fails and leaves no database behind, unless
# signoff/pending lists the overflow.
$(TOP)/layout/6_groute.odb: $(TOP)/layout/5_detail.odb flow/groute_top.tcl scripts/congestion_map.py $(top_common)
	$(top_env) $(call run_layout,flow/groute_top.tcl,$(@D)/6_groute.log)
	python3 scripts/congestion_map.py --def $(@D)/6_groute.def --guide $(@D)/6_groute.guide \
		--lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/$(PART_CELL).lef \
		--report $(@D)/reports/congestion.rpt --log $(@D)/6_groute.log \
		--png $(@D)/reports/congestion.png --summary $(@D)/reports/congestion_summary.txt
	@tracks=$$($(call global_route_overflow,$(@D)/6_groute.log)); \
	if grep -q "^overflow 0" $(@D)/reports/groute_status.txt && [ "$${tracks:-0}" = 0 ]; then echo "flow: the top's global route has no overflow"; \
	elif grep -q "^flow\.$(TOP_CELL)\.global_route " signoff/pending; then echo "flow: the top's global route overflows, as signoff/pending lists"; \
	else rm -f $@; echo "flow: the top's global route overflows"; exit 1; fi

# Hand-off of both routed levels, in one folder with its manifest
HANDOFF := build/handoff$(SUFFIX)
HANDOFF_WORK := $(FLOW)/handoff
TOP_VIEWS := $(TOP)/views

HANDOFF_TOP := $(foreach file,gds v slow.spef typical.spef fast.spef,$(HANDOFF)/$(TOP_CELL).$(file))
HANDOFF_TOP_LIBS := $(foreach corner,slow typical fast,$(HANDOFF)/$(TOP_CELL).$(corner).lib)
HANDOFF_PART := $(foreach file,slow.lib typical.lib fast.lib v slow.spef typical.spef fast.spef,$(HANDOFF)/$(PART_CELL).$(file))
HANDOFF_SDC := $(foreach level,$(TOP_CELL) $(PART_CELL),$(foreach mode,func shift,$(HANDOFF)/$(level).$(mode).sdc))
HANDOFF_FILES := $(HANDOFF_TOP) $(HANDOFF)/$(TOP_CELL).lef $(HANDOFF_TOP_LIBS) $(HANDOFF)/$(PART_CELL).lef $(HANDOFF_PART) \
	$(HANDOFF_SDC) $(HANDOFF)/$(PART_CELL).budgets.txt $(HANDOFF)/$(TOP_CELL).pins.txt $(HANDOFF)/cts_top.tcl \
	$(HANDOFF)/$(TOP_CELL).tap_arrivals.txt $(HANDOFF)/$(TOP_CELL).flat_timing.txt

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# Abstract and timing views of the routed top, one corner a session
$(TOP_VIEWS)/$(TOP_CELL).lef: $(TOP_VIEWS)/$(TOP_CELL).slow.lib ;

$(TOP_VIEWS)/$(TOP_CELL).%.lib: $(TOP)/layout/final.odb flow/views.tcl $(PART_LIBS) $(top_common)
	@mkdir -p $(@D)
	$(top_env) VIEWS_WITHOUT_DRIVERS=1 CORNER=$* OUT=$(TOP_VIEWS) $(call run_layout,flow/views.tcl,$(TOP_VIEWS)/$*.log)

# Copy the GDS, netlists, parasitics and timing views of both levels, the partition's from its own views
$(HANDOFF_TOP): $(HANDOFF)/$(TOP_CELL).%: $(TOP)/layout/final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP_LIBS): $(HANDOFF)/%: $(TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_PART): $(HANDOFF)/%: $(PART_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# Check each abstract for its supply pins, blockages on every routing layer and the layout's ports
$(HANDOFF)/$(TOP_CELL).lef: $(TOP_VIEWS)/$(TOP_CELL).lef $(TOP)/layout/final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py --lef $< --def $(TOP)/layout/final.def --layers met1,met2,met3,met4,met5
	cp $< $@

$(HANDOFF)/$(PART_CELL).lef: $(PART_VIEWS)/$(PART_CELL).lef $(PART)/layout/final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	python3 scripts/check_abstract.py --lef $< --def $(PART)/layout/final.def --layers met1,met2,met3,met4
	cp $< $@

# Constraints of each level and mode in plain numbers, written from a timing session on the routed database with
# both sign-off corners' parasitics, and read back into a fresh session with the hand-off netlist
# The sessions hold the sign-off modes, so the flow's switches for free test pins and driverless views are unset.
handoff_sdc_check = LEVEL=$(1) HANDOFF_SDC=$@ NETLIST=$(HANDOFF)/$(1).v \
	LEFS="$(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(CELL_LEF) $(2)" LIBERTY="$(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(3)" \
	$(call run_layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_WORK)/$(1).$*.check.log) || { rm -f $@; exit 1; }

$(HANDOFF)/$(TOP_CELL).%.sdc: constraints/kasama_gmt.%.sdc $(TOP)/layout/final.odb $(TOP)/layout/final.slow.spef \
		$(TOP)/layout/final.fast.spef $(PART_LIBS) $(HANDOFF)/$(TOP_CELL).v $(HANDOFF)/$(PART_CELL).lef \
		$(HANDOFF)/$(PART_CELL).slow.lib flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(top_common)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(top_env) SDC=$< MODE=$* OUT=$(HANDOFF) env -u TEST_PINS_FREE -u VIEWS_WITHOUT_DRIVERS \
		$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(TOP_CELL).$*.sdc.log)
	$(call handoff_sdc_check,$(TOP_CELL),$(VIEWS)/$(SRAM).lef $(HANDOFF)/$(PART_CELL).lef,$(VIEWS)/$(SRAM).lib $(HANDOFF)/$(PART_CELL).slow.lib)

$(HANDOFF)/$(PART_CELL).%.sdc: constraints/iso_partition.%.sdc $(PART)/layout/final.odb $(PART)/layout/final.slow.spef \
		$(PART)/layout/final.fast.spef $(HANDOFF)/$(PART_CELL).v flow/handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(part_common)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(part_env) SDC=$< MODE=$* OUT=$(HANDOFF) env -u TEST_PINS_FREE -u VIEWS_WITHOUT_DRIVERS \
		$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(PART_CELL).$*.sdc.log)
	$(call handoff_sdc_check,$(PART_CELL),,)

# Port budgets of the partition, as the sections of its constraints that set them
$(HANDOFF)/$(PART_CELL).budgets.txt: constraints/iso_partition.func.sdc constraints/iso_partition.shift.sdc
	@mkdir -p $(@D)
	@{ echo "Port budgets of $(PART_CELL), as its constraints set them. \$$core stands for the clock clk with its reference"; \
	echo "pin, the register nearest the mean clock arrival. $(PART_CELL).func.sdc and .shift.sdc give them in numbers."; echo; \
	for mode in func shift; do \
		section=$$(sed -n '/^# Port budgets/,$$p' constraints/iso_partition.$$mode.sdc); \
		test -n "$$section" || { echo "handoff: no port budgets in constraints/iso_partition.$$mode.sdc" >&2; exit 1; }; \
		printf '# From constraints/iso_partition.%s.sdc\n%s\n\n' $$mode "$$section"; \
	done; } > $@.new
	mv $@.new $@

# Pin map of the top by edge and layer
$(HANDOFF)/$(TOP_CELL).pins.txt: $(TOP)/layout/final.def scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $< --out $@

# H-tree script and its tap arrivals on the routed top at the slow and the fast corner, one corner a session
$(HANDOFF)/cts_top.tcl: flow/cts_top.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP_CELL).tap_arrivals.txt: $(TOP)/layout/final.odb $(TOP)/layout/final.slow.spef $(TOP)/layout/final.fast.spef \
		$(PART_LIBS) flow/tap_report.tcl $(top_common)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(top_env) env -u TEST_PINS_FREE CORNER=slow OUT=$(HANDOFF_WORK) $(call run_layout,flow/tap_report.tcl,$(HANDOFF_WORK)/taps.slow.log)
	$(top_env) env -u TEST_PINS_FREE CORNER=fast OUT=$(HANDOFF_WORK) $(call run_layout,flow/tap_report.tcl,$(HANDOFF_WORK)/taps.fast.log)
	cat $(HANDOFF_WORK)/$(TOP_CELL).tap_arrivals.slow.txt $(HANDOFF_WORK)/$(TOP_CELL).tap_arrivals.fast.txt > $@

# Excerpt of the flat timing across both levels: the figures of each session, the misses and the verdict
# Flat timing runs again on the hand-off's layouts. A miss stays in the excerpt, but a session that
# measured nothing stops the hand-off.
FLAT_TIMING_REPORT = $(TARGETS)/$(TOP_CELL).flat-timing.txt
$(HANDOFF)/$(TOP_CELL).flat_timing.txt: $(TOP)/layout/final.v $(PART)/layout/final.v $(SRAM_VIEWS) scripts/flat_timing.tcl \
		scripts/check_targets.py $(foreach corner,slow fast,$(TOP)/layout/final.$(corner).spef $(PART)/layout/final.$(corner).spef)
	@mkdir -p $(@D)
	rm -f $(FLAT_TIMING_REPORT)
	$(MAKE) flat-timing || echo "handoff: flat timing misses its targets, as the excerpt shows"
	@grep -q '^Result: ' $(FLAT_TIMING_REPORT) && ! grep -q 'not measured' $(FLAT_TIMING_REPORT) \
		|| { echo "handoff: flat timing did not measure every session, see $(FLAT_TIMING_REPORT)"; exit 1; }
	awk '!done { print } /^-+( +-+)*$$/ && ++rules == 3 { done = 1 } /^(Misses|Result):/ && !tail { print ""; tail = 1 } tail { print }' \
		$(FLAT_TIMING_REPORT) > $@

# Manifest: size in bytes, SHA-256 and name of every file
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES)
	@commit=$$(git describe --always --dirty); cd $(HANDOFF) && { \
		echo "Kasama-GMT hand-off, written by make handoff in a checkout of $$commit"; \
		for file in $(notdir $(HANDOFF_FILES)); do \
			printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
		done; } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $@"

# Floorplan and scan targets of the placed levels
check-floorplan:
	python3 scripts/check_floorplan.py --level $(PART_CELL) --def $(PART)/layout/5_detail.def
	python3 scripts/check_floorplan.py --level $(TOP_CELL) --def $(TOP)/layout/5_detail.def \
		--lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/$(PART_CELL).lef

.PHONY: check-spares-routed check-spares-fault

# Spare cells of both routed levels, by the rules that hold for the placement
check-spares-routed:
	python3 scripts/check_floorplan.py --level $(PART_CELL) --def $(PART)/layout/final.def --routed
	python3 scripts/check_floorplan.py --level $(TOP_CELL) --def $(TOP)/layout/final.def --routed \
		--lef $(VIEWS)/$(SRAM).lef --lef $(PART_VIEWS)/$(PART_CELL).lef

# The check on the placed partition with one spare input moved onto a functional net, which must fail at that pin
# and nowhere else
# The cell is the first spare by name, so that its fault leads the few that the check's line lists.
SPARE_FAULT := $(PART)/spare_fault
SPARE_FAULT_CELL := spare_lane0_0_ao21
SPARE_FAULT_PIN := A1

check-spares-fault: scripts/move_pin_net.py scripts/check_floorplan.py
	@mkdir -p $(SPARE_FAULT)
	python3 scripts/move_pin_net.py --def $(PART)/layout/5_detail.def --out $(SPARE_FAULT)/5_detail.def \
		$(SPARE_FAULT_CELL) $(SPARE_FAULT_PIN)
	-python3 scripts/check_floorplan.py --level $(PART_CELL) --def $(PART)/layout/5_detail.def > $(SPARE_FAULT)/clean.txt
	@if python3 scripts/check_floorplan.py --level $(PART_CELL) --def $(SPARE_FAULT)/5_detail.def > $(SPARE_FAULT)/fault.txt; then \
		echo "spare fault: FAIL, the check passed on a spare input moved onto a functional net"; exit 1; fi
	@cat $(SPARE_FAULT)/fault.txt
	@grep -q '^check: spare pins: FAIL: .*; $(SPARE_FAULT_CELL)/$(SPARE_FAULT_PIN) on [^,]*, not spare_' $(SPARE_FAULT)/fault.txt \
		|| { echo "spare fault: FAIL, the spare pins check does not name $(SPARE_FAULT_CELL)/$(SPARE_FAULT_PIN)"; exit 1; }
	@grep '^check: ' $(SPARE_FAULT)/clean.txt | grep -v '^check: spare pins:' > $(SPARE_FAULT)/clean.other.txt
	@grep '^check: ' $(SPARE_FAULT)/fault.txt | grep -v '^check: spare pins:' > $(SPARE_FAULT)/fault.other.txt
	@diff $(SPARE_FAULT)/clean.other.txt $(SPARE_FAULT)/fault.other.txt \
		|| { echo "spare fault: FAIL, the check failed for another reason than the one expected"; exit 1; }
	@echo "spare fault: PASS, the check failed at $(SPARE_FAULT_CELL)/$(SPARE_FAULT_PIN) only"

# Constraints and taps of the placed levels, before routing
early-part:
	signoff run signoff/$(PART_CELL).toml --early $(PART)/layout/5_detail.def

early-top:
	signoff run signoff/$(TOP_CELL).toml --early $(TOP)/layout/5_detail.def

# Routed levels: unconstrained endpoints, unrouted nets, unconnected supplies, illegal macros and negative slack,
# each a failure unless signoff/pending lists it
check-routed: $(PART)/layout/final.odb $(TOP)/layout/final.odb
	python3 scripts/check_routed.py --level $(PART_CELL) --checks $(PART)/layout/reports/final_checks.txt
	python3 scripts/check_routed.py --level $(TOP_CELL) --checks $(TOP)/layout/reports/final_checks.txt

# The flow at full size through detailed routing at both levels, with the routed levels' checks
ci-flow:
	$(MAKE) place-part
	$(MAKE) route-part
	$(MAKE) views-part
	$(MAKE) place-top
	$(MAKE) groute-top
	$(MAKE) check-floorplan
	$(MAKE) early-part
	$(MAKE) early-top
	$(MAKE) route-top
	$(MAKE) $(TOP)/layout/final.odb
	$(MAKE) check-routed
	$(MAKE) check-spares-routed
	$(MAKE) check-spares-fault

clean-flow:
	rm -rf $(PART) $(TOP)
