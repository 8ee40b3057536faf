# Cashel-SFU build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
THREADS := 4

# Lane tile sources and constraints
TILE := sfu_tile
TILE_RTL := rtl/sfu_pkg.sv rtl/lib/sfu_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/sfu_tile.sdc

include tools/tile.mk
-include tools/top.mk
include tools/sim.mk

.PHONY: help
help:
	@echo "make tile-synth       synthesize the lane tile"
	@echo "make tile-equiv     prove the synthesized tile netlist equal to its RTL"
	@echo "make tile-equiv-place  prove the placed and stitched tile netlist equal to its RTL"
	@echo "make tile-place       lay the tile out through detailed placement"
	@echo "make tile-STAGE       run up to one layout stage: $(subst _,-,$(TILE_STAGES))"
	@echo "make tile-final       lay the tile out through routing and write its DEF, GDS and netlist"
	@echo "make tile-views       write the routed tile's abstract and Liberty views for the top"
	@echo "make tile-clean       remove the tile's build folder"
	@echo "make top-synth        synthesize the top with the tile as a black box"
	@echo "make top-floorplan    place the SRAMs, tiles and pins and build the top's power grid"
	@echo "make top-place        place, repair and legalize the top's cells on the tile's views"
	@echo "make top-groute       run the top's global route trial and count the spine's nets"
	@echo "make top-flow         run the top through the route trial and draw the floorplan and placement"

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh
