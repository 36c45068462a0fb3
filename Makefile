# Kasama-GMT

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk

.PHONY: help
help:
	@echo "synth-part synth-top     synthesis of the partition and the top"
	@echo "place-part place-top     floorplan, power grid, scan and placement of each level"
	@echo "views-part               abstract and timing views of the placed partition"
	@echo "check-floorplan          floorplan and scan targets of both placed levels"
	@echo "ci-flow                  the layout flow at full size, as far as it goes"
