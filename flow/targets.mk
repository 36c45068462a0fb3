# Clock targets and flat timing of the routed levels

# Clock targets of the specification, which the locked limits do not carry
CLOCK_INSERTION_MAX_NS := 7.0
CLOCK_SKEW_PARTITION_MAX_NS := 0.5
CLOCK_SKEW_LEVELS_MAX_NS := 0.8
CLOCK_TAP_SPREAD_MAX_NS := 0.150
HOLD_BUFFER_AREA_MAX_PCT := 2.0

# Level, inputs and results
# TARGET_LEVEL=iso_partition measures the routed partition alone, from its own clock pin.
TARGET_LEVEL ?= $(TOP_CELL)
TARGET_FLOW ?= $(FLOW)
TARGET_CONSTRAINTS ?= constraints
TARGETS ?= $(FLOW)/targets
TARGET_MODES := func shift
TARGET_CORNERS := slow fast
TARGET_PARTITIONS := u_part0 u_part1 u_part2 u_part3

# Liberty of each corner, the kit's first and the SRAM's typical view last
TARGET_LIBERTY_slow := $(CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TARGET_LIBERTY_fast := $(CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
target_lefs = $(CELLS)/techlef/sky130_fd_sc_hd__nom.tlef $(CELLS)/lef/sky130_fd_sc_hd.lef $(TARGET_FLOW)/views/$(SRAM).lef

# One session of a mode and corner, with $(1) the script, $(2) the mode, $(3) the corner and $(4) the log
# The sessions time the sign-off modes, so the flow's switches for free test pins and driverless views stay unset.
target_session = env -u TEST_PINS_FREE -u VIEWS_WITHOUT_DRIVERS TARGET_FLOW=$(TARGET_FLOW) LEVEL=$(TARGET_LEVEL) \
	MODE=$(2) CORNER=$(3) SDC=$(TARGET_CONSTRAINTS)/$(patsubst %$(SUFFIX),%,$(TARGET_LEVEL)).$(2).sdc OUT=$(TARGETS)/$(TARGET_LEVEL) \
	PARTITIONS="$(TARGET_PARTITIONS)" LEFS="$(target_lefs)" \
	LIBERTY="$(TARGET_LIBERTY_$(3)) $(TARGET_FLOW)/views/$(SRAM).lib" $(call run_layout,$(1),$(4))

# Every session runs even after one fails, so that the report names all that could not be measured.
define target_sessions
	@mkdir -p $(TARGETS)/$(TARGET_LEVEL)
	@$(foreach mode,$(TARGET_MODES),$(foreach corner,$(TARGET_CORNERS),\
		rm -f $(TARGETS)/$(TARGET_LEVEL)/$(TARGET_LEVEL).$(mode).$(corner).$(2).txt; \
		$(call target_session,$(1),$(mode),$(corner),$(TARGETS)/$(TARGET_LEVEL)/$(2).$(mode).$(corner).log) \
		| grep '^targets:' || echo "targets: $(TARGET_LEVEL) $(mode) $(corner) stopped, see $(TARGETS)/$(TARGET_LEVEL)/$(2).$(mode).$(corner).log";))
endef

target_judge = python3 scripts/check_targets.py $(1) --level $(TARGET_LEVEL) --folder $(TARGETS)/$(TARGET_LEVEL) \
	--modes "$(TARGET_MODES)" --corners "$(TARGET_CORNERS)" --partitions "$(TARGET_PARTITIONS)" \
	--report $(TARGETS)/$(TARGET_LEVEL).$(2).txt

.PHONY: clock-targets flat-timing

clock-targets:
	$(call target_sessions,scripts/clock_targets.tcl,clock)
	$(call target_judge,clock,clock-targets) --insertion $(CLOCK_INSERTION_MAX_NS) --partition-skew $(CLOCK_SKEW_PARTITION_MAX_NS) \
		--level-skew $(CLOCK_SKEW_LEVELS_MAX_NS) --tap-spread $(CLOCK_TAP_SPREAD_MAX_NS) --hold-share $(HOLD_BUFFER_AREA_MAX_PCT)

flat-timing:
	$(call target_sessions,scripts/flat_timing.tcl,timing)
	$(call target_judge,timing,flat-timing)

# Pictures of the routed levels
# They are drawn from the layouts in build/ and replace the committed pictures in runs/pictures.
PICTURES := runs/pictures
PICTURE_TOP_DEF ?= $(TOP)/layout/final.def
PICTURE_PART_DEF ?= $(PART)/layout/final.def
picture_lefs = $(foreach lef,$(CELL_LEF) $(VIEWS)/$(SRAM).lef $(PART_VIEWS)/$(PART_CELL).lef,--lef $(lef))

.PHONY: pictures pictures-top pictures-part
pictures: pictures-top pictures-part

# The spare cells are marked by group, and the small copy of the top is the README's.
picture_marks := --mark "spare cell groups=spare_*"

pictures-top: | $(CELL_LEF) $(VIEWS)/$(SRAM).lef
	python3 scripts/layout_picture.py --def $(PICTURE_TOP_DEF) $(picture_lefs) --group "reset stages=u_*reset*" \
		$(picture_marks) --png $(PICTURES)/top$(SUFFIX)_routed.png
	python3 scripts/layout_picture.py --def $(PICTURE_TOP_DEF) $(picture_lefs) --group "reset stages=u_*reset*" \
		$(picture_marks) --width 480 --png $(PICTURES)/top$(SUFFIX)_small.png
	python3 scripts/clock_picture.py --def $(PICTURE_TOP_DEF) $(picture_lefs) --tap 'u_part*/clk' --png $(PICTURES)/top$(SUFFIX)_clock.png

pictures-part: | $(CELL_LEF)
	python3 scripts/layout_picture.py --def $(PICTURE_PART_DEF) --lef $(CELL_LEF) $(picture_marks) \
		--png $(PICTURES)/partition$(SUFFIX)_routed.png
