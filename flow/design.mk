# Design of a build

# The released design (L = 5), or the two-lane derivative with DESIGN=l2
# The derivative builds from a copy of the sources with LANES = 2 and every module named with its suffix, so that
# no view of it carries the name of a released cell. Its layout sizes reach the layout scripts through the
# environment; the released design gives only the antenna rule, so its scripts keep their own sizes.
DESIGN ?= released
L2_SOURCES := build/l2/src

ifeq ($(DESIGN),released)
SUFFIX :=
RTL_DIR := rtl
TB_DIR := tb
DESIGN_SOURCES :=
LAYOUT_SIZES := ANTENNA_SIGNOFF_RULE=1
else ifeq ($(DESIGN),l2)
SUFFIX := _l2
RTL_DIR := $(L2_SOURCES)/rtl
TB_DIR := $(L2_SOURCES)/tb
DESIGN_SOURCES := l2-sources
LAYOUT_SIZES := PARTITION_WIDTH=570.0 PARTITION_HEIGHT=435.2 PARTITION_STEP=190.0 BROADCAST_BAND=173.0 WRITE_CHANNEL=160.0 READ_CHANNEL=50.0 SPARE_STRIP_POINTS=1 ANTENNA_SIGNOFF_RULE=1 CLOCK_FEED_SPAN=600 LEVEL_BALANCE_MARGIN=0.1
else
$(error DESIGN is released or l2, not $(DESIGN))
endif

PART_CELL := iso_partition$(SUFFIX)
TOP_CELL := kasama_gmt$(SUFFIX)

# Sources of the derivative, replaced by content
.PHONY: l2-sources
l2-sources:
	@mkdir -p $(dir $(L2_SOURCES))
	python3 scripts/derive_sources.py --out $(L2_SOURCES) --lanes 2 --suffix _l2
