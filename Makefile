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
include tools/scan.mk
include tools/reset.mk
include tools/flat.mk
include tools/handoff.mk
include tools/hold.mk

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
	@echo "make tile-scan        shift patterns through every chain of the routed tile"
	@echo "make tile-scan-break  show the shift simulation failing on a tile with one chain cut"
	@echo "make top-scan         shift patterns through every chain of the routed top and its tiles"
	@echo "make reset-check      check the top's RTL for unknown outputs after both resets, in four states"
	@echo "make reset-check-break  show the reset check failing on an RTL copy with one reset removed"
	@echo "make top-synth        synthesize the top with the tile as a black box"
	@echo "make top-floorplan    place the SRAMs, tiles and pins and build the top's power grid"
	@echo "make top-place        place, repair and legalize the top's cells on the tile's views"
	@echo "make top-scan-stitch  stitch the top's scan chains by place"
	@echo "make top-cts          build the top's clock trees and repair at both corners"
	@echo "make top-route        route the top and fill its rows"
	@echo "make top-final        write the top's DEF, netlist, parasitics and GDS"
	@echo "make top-groute       run the top's global route trial and count the spine's nets"
	@echo "make handoff          write the GDS, LEF, Liberty, netlist, SPEF, SDC and scan chains of both levels to build/handoff"
	@echo "make top-flow         run the top through the route trial and draw the floorplan and placement"

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of every level from this checkout
.PHONY: signoff
signoff:
	bash scripts/signoff.sh
