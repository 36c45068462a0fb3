# Kasama-GMT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include model/cases.mk

.PHONY: help
help:
	@echo "synth-part synth-top     synthesis of the partition and the top"
	@echo "place-part place-top     floorplan, power grid, scan and placement of each level"
	@echo "views-part               abstract and timing views of the placed partition"
	@echo "check-floorplan          floorplan and scan targets of both placed levels"
	@echo "ci-flow                  the layout flow at full size, as far as it goes"
	@echo "cases model-test         test cases from the reference model, and its self-checks"
	@echo "check-part check-top     sign-off's lock, design, bench and mutant checks of each level"
	@echo "ci                       everything that continuous integration runs"

# Sign-off's source checks of each level
SOURCE_CHECKS ?= lock,design,bench,mutants

.PHONY: check-part check-top ci
check-part:
	signoff run signoff/iso_partition.toml --only $(SOURCE_CHECKS) --out build/signoff/iso_partition.source

check-top:
	signoff run signoff/kasama_gmt.toml --only $(SOURCE_CHECKS) --out build/signoff/kasama_gmt.source

# Continuous integration
ci:
	$(MAKE) model-test
	$(MAKE) check-part
	$(MAKE) check-top
	$(MAKE) ci-flow
