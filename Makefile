# Cashel-SFU build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
THREADS := 4

# Clock grade
# The period and the tile's budgets come from the grade's file. The 850 MHz
# grade is release 1.2; the 900 MHz grade's levels set CLOCK_GRADE itself.
export CLOCK_GRADE ?= 850mhz
GRADE_FILE = constraints/grade_$(CLOCK_GRADE).tcl
GRADE_FILES = constraints/grade.tcl $(GRADE_FILE)
CLOCK_PERIOD_PS = $(shell python3 scripts/grade.py $(GRADE_FILE) clk_period)
CLOCK_PERIOD_NS = $(shell python3 -c 'print($(CLOCK_PERIOD_PS) / 1000)')

# Lane tile sources and constraints
TILE := sfu_tile
TILE_RTL := rtl/sfu_pkg.sv rtl/lib/sfu_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/sfu_tile.sdc

# ECO 1 level, built from a patched copy
ECO1 := cashel_sfu_eco1
ECO1_DIR := $(BUILD)/$(ECO1)

# ECO 2 level, built from a patched copy of the grade's sources
ECO2 := cashel_sfu_900mhz_eco2
ECO2_DIR := $(BUILD)/$(ECO2)

include tools/tile.mk
-include tools/top.mk
include tools/sim.mk
include tools/scan.mk
include tools/reset.mk
include tools/flat.mk
include tools/handoff.mk
include tools/hold.mk
include tools/eco1_layout.mk
include tools/eco.mk
include tools/grade.mk
-include tools/eco2.mk
-include tools/eco2_layout.mk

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
	@echo "make eco1-copy        apply ECO 1's patches to a copy of the sources and write the copy's cases"
	@echo "make eco1-synth       synthesize the copy as the top is synthesized, into build/cashel_sfu_eco1/synth.v"
	@echo "make eco1-bench       build the copy's testbench and run every run on the copy's cases"
	@echo "make eco1-bench-4state  run every run of the copy's testbench in four states"
	@echo "make eco1-bench-credits  run the copy's sustained workload with withheld credits, once for each seed"
	@echo "make eco1-bench-reset-random  run the copy's resets from a random start state, once for each seed"
	@echo "make eco1-reset-check  check the copy's RTL for unknown outputs after both resets, in four states"
	@echo "make eco1-final       lay out ECO 1 on the routed top and stream its GDS"
	@echo "make eco1-scan        shift patterns through every chain of the ECO level and its tiles"
	@echo "make eco1-flat-timing  time the ECO level and its tiles flat at both corners"
	@echo "make eco1-hold-trace  trace every hold cell of the ECO level to its path"
	@echo "make eco1-handoff     write release 1.2's views, the tile's and the ECO level's, to build/handoff/cashel_sfu_eco1"
	@echo "make grade-tile       lay out the 900 MHz grade's tile on release 1.2's core and write its views"
	@echo "make grade-top        lay out the 900 MHz grade's top from ECO 1's copy against the grade's tile views"
	@echo "make grade-run GOALS=...  run any flow goal in the 900 MHz grade's folders"
	@echo "make grade-top-legalize-trace  place the grade's top again with the legalization probe"
	@echo "make grade-bench      run the copy's bench at the grade's period (also -4state, -credits, -reset-random)"
	@echo "make grade-flat-timing, grade-scan, grade-reset-check, grade-floorplan, grade-slvt, grade-handoff,"
	@echo "     grade-hold-trace, grade-power  the own checks and views of the 900 MHz grade"
	@echo "make grade-spares     check the spare cells of both routed grade levels against the plan"
	@echo "make grade-slack-table  write the specification's per-unit slack table from the grade's flat timing"
	@echo "make grade-pictures   draw the grade's routed tile and top with their spare groups"
	@echo "make bench-sweep-periods  run the reset sweep at 1.111, 1.176, 1.000 and 1.250 ns"
	@echo "make eco2-copy        apply ECO 1's and ECO 2's patches to a copy of the sources and write ECO 2's cases"
	@echo "make eco2-bench       run every run of ECO 2's bench at the grade's period (also -4state, -credits, -reset-random)"
	@echo "make eco2-reset-check  check ECO 2's RTL for unknown outputs after both resets, in four states"
	@echo "make eco2-mutants     show the bench failing on copies with the MODE refusal dropped, on another value or in one place"
	@echo "make eco2-synth       synthesize ECO 2's copy as the grade's top is synthesized"
	@echo "make eco2-final       make ECO 2 in metal on the grade's routed top and stream the level's GDS"
	@echo "make eco2-spares      check the level's spares against the list of used spares"
	@echo "make eco2-scan, eco2-flat-timing, eco2-hold-trace, eco2-slvt, eco2-floorplan, eco2-power  the level's own checks"
	@echo "make eco2-handoff     write the level's views with the grade's tile views to build/handoff/cashel_sfu_900mhz_eco2"
	@echo "make eco2-mask-list   write the level's mask list from its sign-off run"
	@echo "make eco2-picture     draw the register file's area before and after ECO 2"
	@echo "make eco3-copy        apply ECO 3's patches to the copies of both parts, after ECO 1's (and ECO 2's at 900 MHz)"
	@echo "make eco3-top         lay out the 850 MHz part's top anew from its copy, in build/cashel_sfu_eco3"
	@echo "make eco3-grade-top   lay out the 900 MHz grade's top anew from its copy, in build/cashel_sfu_900mhz_eco3"
	@echo "make eco3-run GOALS=..., eco3-grade-run GOALS=...  run any flow goal in a part's folders"
	@echo "make eco3-bench, eco3-grade-bench  run every run of a part's bench at its period (also -4state, -credits,"
	@echo "     -reset-random)"
	@echo "make eco3-flat-timing, eco3-scan, eco3-reset-check, eco3-floorplan, eco3-slvt, eco3-handoff, eco3-hold-trace,"
	@echo "     eco3-power  the own checks and views of the 850 MHz part's level"
	@echo "make eco3-grade-flat-timing, ...-scan, ...-reset-check, ...-floorplan, ...-slvt, ...-handoff, ...-hold-trace,"
	@echo "     ...-power, ...-spares  the same for the 900 MHz grade's level"
	@echo "make eco3-faults      show port_faults failing on both copies with ECO 3's RTL patch taken back"
	@echo "make eco3-pictures    draw both parts' routed ECO 3 tops with the grade's spare groups"
	@echo "make eco4-copy        apply ECO 4's patches to the copies of both parts, after ECO 3's"
	@echo "make eco4-top, eco4-grade-top  lay out a part's top anew from its ECO 4 copy, in build/cashel_sfu_eco4 and"
	@echo "     build/cashel_sfu_900mhz_eco4, with ECO 3's settings"
	@echo "make eco4-run GOALS=..., eco4-grade-run GOALS=...  run any flow goal in a part's ECO 4 folders"
	@echo "make eco4-bench, eco4-grade-bench  run every run of a part's ECO 4 bench, parameter_stream among them (also"
	@echo "     -4state, -credits, -reset-random)"
	@echo "make eco4-flat-timing, eco4-scan, eco4-reset-check, eco4-floorplan, eco4-slvt, eco4-handoff, eco4-hold-trace,"
	@echo "     eco4-power, and eco4-grade-... of each and -spares  the own checks and views of both parts' ECO 4 levels"
	@echo "make eco4-faults      show parameter_stream failing on both copies with ECO 4's RTL patch taken back"
	@echo "make eco4-pictures    draw both parts' routed ECO 4 tops with the grade's spare groups"
	@echo "make eco5-copy        apply ECO 5's patches to the copies of both parts, after ECO 3's and ECO 4's"
	@echo "make eco5-top, eco5-grade-top  lay out a part's top anew from its ECO 5 copy, in build/cashel_sfu_eco5 and"
	@echo "     build/cashel_sfu_900mhz_eco5, with ECO 4's settings"
	@echo "make eco5-run GOALS=..., eco5-grade-run GOALS=...  run any flow goal in a part's ECO 5 folders"
	@echo "make eco5-bench, eco5-grade-bench  run every run of a part's ECO 5 bench, parameter_stream among them (also"
	@echo "     -4state, -credits, -reset-random)"
	@echo "make eco5-flat-timing, eco5-scan, eco5-reset-check, eco5-floorplan, eco5-slvt, eco5-handoff, eco5-hold-trace,"
	@echo "     eco5-power, and eco5-grade-... of each and -spares  the own checks and views of both parts' ECO 5 levels"
	@echo "make eco5-faults      show parameter_stream failing on both copies with ECO 5's RTL patch taken back"
	@echo "make eco5-pictures    draw both parts' routed ECO 5 tops with the grade's spare groups"

# ECO 1, RMS normalization
# The patches apply to a copy of the release's sources, and the copy's model writes the copy's own cases.
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_SOURCES := $(shell find rtl model tb sim -type f -not -name '*.pyc')

.PHONY: eco1-copy
eco1-copy: $(ECO1_DIR)/copy.done
$(ECO1_DIR)/copy.done: $(ECO1_PATCHES) $(ECO1_SOURCES) scripts/apply_patch.sh
	@echo "eco1-copy: applying the patches to a copy in $(ECO1_DIR)"
	@rm -f $@
	@rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/model $(ECO1_DIR)/tb $(ECO1_DIR)/sim $(ECO1_DIR)/tests
	@mkdir -p $(ECO1_DIR)/tests
	@cp -r rtl model tb sim $(ECO1_DIR)/
	@find $(ECO1_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO1_PATCHES); do bash scripts/apply_patch.sh $$patch $(ECO1_DIR) || exit 1; done
	@echo "eco1-copy: writing the copy's cases"
	@python3 $(ECO1_DIR)/model/gen_cases.py --out $(ECO1_DIR)/tests/cases > $(ECO1_DIR)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO1_DIR)/gen_cases.log; exit 1; }
	@touch $@

# ECO 2, the reserved MODE value refused
# ECO 2's patches follow ECO 1's on a copy of its own, since the grade's sources
# are ECO 1's copy, and the copy's model writes ECO 2's own cases.
ECO2_PATCHES := eco/eco2/rtl.patch eco/eco2/model.patch eco/eco2/tb.patch

.PHONY: eco2-copy
eco2-copy: $(ECO2_DIR)/copy.done
$(ECO2_DIR)/copy.done: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO1_SOURCES) scripts/apply_patch.sh
	@echo "eco2-copy: applying ECO 1's and ECO 2's patches to a copy in $(ECO2_DIR)"
	@rm -f $@
	@rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/model $(ECO2_DIR)/tb $(ECO2_DIR)/sim $(ECO2_DIR)/tests
	@mkdir -p $(ECO2_DIR)/tests
	@cp -r rtl model tb sim $(ECO2_DIR)/
	@find $(ECO2_DIR)/model -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do bash scripts/apply_patch.sh $$patch $(ECO2_DIR) || exit 1; done
	@echo "eco2-copy: writing the copy's cases"
	@python3 $(ECO2_DIR)/model/gen_cases.py --out $(ECO2_DIR)/tests/cases > $(ECO2_DIR)/gen_cases.log 2>&1 \
	  || { tail -20 $(ECO2_DIR)/gen_cases.log; exit 1; }
	@touch $@

# ECO 3, the port faults and the latency count
# ECO 3's patches follow ECO 1's in the copy of the 850 MHz part and ECO 2's in the copy of the 900 MHz grade, so a
# hunk may sit at other lines in the two copies, though its context must match exactly. Each copy's model writes
# its own cases, and each copy is laid out anew as its part's top.
ECO3_PATCHES := eco/eco3/rtl.patch eco/eco3/model.patch eco/eco3/tb.patch
ECO3 := cashel_sfu_eco3
ECO3_DIR := $(BUILD)/$(ECO3)
ECO3_GRADE := cashel_sfu_900mhz_eco3
ECO3_GRADE_DIR := $(BUILD)/$(ECO3_GRADE)

# Top settings of both parts
# The 850 MHz part takes the grade's placement and repair: placement legalizes ahead of repair, and the repair on
# extracted routes mends the hold cells' slew and load. With release 1.1's settings its netlist lost 194 ps of
# setup at legalization. At both grades the placer makes no room for wires of its own accord (flow/top/place.tcl).
# At the grade the spare groups go in after repair and count the SRAMs' clock pins, aiming at 22 um, because the
# buffers that repair and the clock tree added after the groups stood up to 29 um from the nearest one.
ECO3_TOP_ENV := TOP_LEGALIZE_BEFORE_REPAIR=1 TOP_ECO_REPAIR_DESIGN=1 TOP_PLACE_SKIP_ROUTABILITY=1
ECO3_GRADE_TOP_ENV = $(subst TOP_SPARE_REACH=24,TOP_SPARE_REACH=22,$(GRADE_TOP_ENV)) TOP_PLACE_SKIP_ROUTABILITY=1 \
  TOP_SPARES_LATE=1

# $(1): the copy's folder, $(2): the patches before ECO 3's, $(3): ECO 3's patches and any that follow them, $(4): the
# sources that those patches add, which join the copy's bench file list ahead of the top, since the list's paths
# differ between the copies and no one patch can add them to both
define eco_copy
	@echo "$(notdir $(1)): applying the patches to a copy in $(1)"
	@rm -f $@
	@rm -rf $(1)/rtl $(1)/model $(1)/tb $(1)/sim $(1)/tests
	@mkdir -p $(1)/tests
	@cp -r rtl model tb sim $(1)/
	@find $(1)/model -name __pycache__ -prune -exec rm -rf {} +
	@for patch in $(2); do bash scripts/apply_patch.sh $$patch $(1) || exit 1; done
	@for patch in $(3); do bash scripts/apply_patch.sh $$patch $(1) --offset || exit 1; done
	@for file in $(4); do sed -i "\|/rtl/cashel_sfu.sv$$|i $$file" $(1)/tb/cashel_sfu_tb.f || exit 1; done
	@echo "$(notdir $(1)): writing the copy's cases"
	@python3 $(1)/model/gen_cases.py --out $(1)/tests/cases > $(1)/gen_cases.log 2>&1 \
	  || { tail -20 $(1)/gen_cases.log; exit 1; }
	@touch $@
endef

.PHONY: eco3-copy
eco3-copy: $(ECO3_DIR)/copy.done $(ECO3_GRADE_DIR)/copy.done
$(ECO3_DIR)/copy.done: $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO1_SOURCES) scripts/apply_patch.sh
	$(call eco_copy,$(ECO3_DIR),$(ECO1_PATCHES),$(ECO3_PATCHES),$(ECO3_ADDED))
$(ECO3_GRADE_DIR)/copy.done: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO1_SOURCES) scripts/apply_patch.sh
	$(call eco_copy,$(ECO3_GRADE_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES),$(ECO3_PATCHES),$(ECO3_ADDED))

include tools/eco3.mk

# ECO 4, the parameter stream
# ECO 4's patches follow ECO 3's in the copies of both parts, at an offset where the earlier patches differ, and each
# copy's model writes its own cases. Both tops are laid out anew with ECO 3's settings.
ECO4_PATCHES := eco/eco4/rtl.patch eco/eco4/model.patch eco/eco4/tb.patch
ECO4_ADDED := rtl/top/sfu_param_copy.sv
ECO4 := cashel_sfu_eco4
ECO4_DIR := $(BUILD)/$(ECO4)
ECO4_GRADE := cashel_sfu_900mhz_eco4
ECO4_GRADE_DIR := $(BUILD)/$(ECO4_GRADE)

.PHONY: eco4-copy
eco4-copy: $(ECO4_DIR)/copy.done $(ECO4_GRADE_DIR)/copy.done

# ECO 4's targets run ECO 3's in a second make that points ECO 3's folders at these copies and adds ECO 4's patches
# to ECO 3's. That make builds the copies by ECO 3's rules, so these are left out there to avoid a second recipe.
ifeq ($(filter $(ECO4_DIR) $(ECO4_GRADE_DIR),$(ECO3_DIR) $(ECO3_GRADE_DIR)),)
$(ECO4_DIR)/copy.done: $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO1_SOURCES) scripts/apply_patch.sh
	$(call eco_copy,$(ECO4_DIR),$(ECO1_PATCHES),$(ECO3_PATCHES) $(ECO4_PATCHES),$(ECO4_ADDED))
$(ECO4_GRADE_DIR)/copy.done: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO1_SOURCES) \
  scripts/apply_patch.sh
	$(call eco_copy,$(ECO4_GRADE_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES),$(ECO3_PATCHES) $(ECO4_PATCHES),$(ECO4_ADDED))
endif

include tools/eco4.mk

# ECO 5
# ECO 5's patches follow ECO 4's in the copies of both parts, at an offset where the earlier patches differ, and each
# copy's model writes its own cases. ECO 5 adds no source, so ECO 4's added one stays in the lists. Both tops are
# laid out anew with ECO 4's settings.
ECO5_PATCHES := eco/eco5/rtl.patch eco/eco5/model.patch eco/eco5/tb.patch
ECO5 := cashel_sfu_eco5
ECO5_DIR := $(BUILD)/$(ECO5)
ECO5_GRADE := cashel_sfu_900mhz_eco5
ECO5_GRADE_DIR := $(BUILD)/$(ECO5_GRADE)

.PHONY: eco5-copy
eco5-copy: $(ECO5_DIR)/copy.done $(ECO5_GRADE_DIR)/copy.done

# ECO 5's targets run ECO 3's in a second make that points ECO 3's folders at these copies, so these are left out
# there to avoid a second recipe, as ECO 4's are.
ifeq ($(filter $(ECO5_DIR) $(ECO5_GRADE_DIR),$(ECO3_DIR) $(ECO3_GRADE_DIR)),)
$(ECO5_DIR)/copy.done: $(ECO1_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) $(ECO1_SOURCES) \
  scripts/apply_patch.sh
	$(call eco_copy,$(ECO5_DIR),$(ECO1_PATCHES),$(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES),$(ECO4_ADDED))
$(ECO5_GRADE_DIR)/copy.done: $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES) \
  $(ECO1_SOURCES) scripts/apply_patch.sh
	$(call eco_copy,$(ECO5_GRADE_DIR),$(ECO1_PATCHES) $(ECO2_PATCHES),$(ECO3_PATCHES) $(ECO4_PATCHES) $(ECO5_PATCHES),$(ECO4_ADDED))
endif

include tools/eco5.mk

# Continuous integration
.PHONY: ci
ci:
	bash scripts/ci.sh

# Sign-off of every level from this checkout
.PHONY: signoff
signoff:
	bash scripts/signoff.sh

# 900 MHz grade
# The grade is release 1.2's function laid out again at its own period: the
# tile from the released RTL on the released core, and the top from ECO 1's
# patched copy in the released outline, against the grade's tile views.
GRADE := 900mhz
GRADE_TILE_OUT := $(BUILD)/sfu_tile_$(GRADE)
GRADE_TOP_OUT := $(BUILD)/cashel_sfu_$(GRADE)

# Tile settings of the grade
# The core is release 1.2's 278 rows of 862 sites, so that the tile's outline
# and pins stay as released, and the floorplan stops beyond 65% of it. SLVT
# cells go back to LVT after routing where 20 ps of setup stays, as in
# release 1.2: at 1.111 ns that keeps 532 SLVT cells (4.0%) and the tile's
# sign-off reads 6 ps more than the flow's last estimate. The spare groups
# stand on a grid of 4 by 6 over the core, which keeps every cell within
# 12 um of one, and their 39.7 um2 count against the stop.
GRADE_TILE_ENV := TILE_HELD_CORE="278 862" TILE_UTILIZATION_STOP=0.65 TILE_RECOVERY_MARGIN=20 TILE_SPARE_GRID="4 6"
GRADE_TILE_MAKE = $(MAKE) --no-print-directory CLOCK_GRADE=$(GRADE) TILE_OUT=$(GRADE_TILE_OUT) \
  TILE_GRADE_ENV='$(GRADE_TILE_ENV)'

# Top settings of the grade
# Placement legalizes the global placement ahead of repair. At 1.111 ns the
# cells that the global placer left over the tiles lost 31 ps of setup when
# legalization moved them after repair, and none once repair saw legal places.
# The repair on extracted routes also mends the slew and load of the hold
# cells that it adds. Up to 36 spare groups are placed: as many as bring
# every cell within 24 um, 1 um inside the 25 um rule for the cells that
# legalization still moves, and the rest by region area. Groups of the second
# kind are taken out again while the placed utilization is over 58.9%, just
# under the floorplan check's 59%. The outputs on clk are held 40 ps inside
# their hold budget, where out_data[12] missed by 1.9 ps in flat timing at
# FF with 25 ps.
GRADE_TOP_ENV := TOP_LEGALIZE_BEFORE_REPAIR=1 TOP_ECO_REPAIR_DESIGN=1 TOP_SPARE_GROUPS=36 TOP_SPARE_REACH=24 \
  TOP_SPARE_UTILIZATION=58.9 TOP_OUTPUT_HOLD_MARGIN=40
GRADE_TOP_MAKE = $(GRADE_TILE_MAKE) TOP_BUILD=$(GRADE_TOP_OUT) \
  TOP_RTL="$(addprefix $(ECO1_DIR)/,$(TOP_RTL))" TOP_TILE_RTL="$(addprefix $(ECO1_DIR)/,$(TOP_TILE_RTL))" \
  TOP_GRADE_ENV='$(GRADE_TOP_ENV)'

.PHONY: grade-tile grade-tile-place grade-top grade-top-place
grade-tile-place:
	+@$(GRADE_TILE_MAKE) tile-place
grade-tile:
	+@$(GRADE_TILE_MAKE) tile-final tile-views
grade-top-place: $(ECO1_DIR)/copy.done grade-tile
	+@$(GRADE_TOP_MAKE) top-place
grade-top: $(ECO1_DIR)/copy.done grade-tile
	+@$(GRADE_TOP_MAKE) top-final
.PHONY: grade-top-legalize-trace
grade-top-legalize-trace: $(ECO1_DIR)/copy.done
	+@$(GRADE_TOP_MAKE) top-legalize-trace

# Any goal of the flow in the grade's folders, for example GOALS=top-cts
.PHONY: grade-run
grade-run: $(ECO1_DIR)/copy.done
	+@$(GRADE_TOP_MAKE) $(GOALS)
